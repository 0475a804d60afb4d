#ifndef NBFE_NCO_H
#define NBFE_NCO_H

#include <stdint.h>

/* symbol phase step on the guard beats of a 3.75 kHz slot, half a subcarrier */
#define NCO_GUARD_WORD 0x00040000u

struct nco {
    uint32_t mix_phase;
    uint32_t sym_phase;
    uint16_t theta;
};

/* quarter-wave table value for a 10-bit phase, round(32767 sin(2 pi (phase + 0.5) / 1024)) */
int16_t nco_sine(unsigned phase);

/* enable: both accumulators cleared */
void nco_start(struct nco *nco);

/* one beat: sine and cosine of the beat's mixing phase, then both accumulators advance,
   the symbol accumulator by NCO_GUARD_WORD in place of sym_word on a guard beat;
   useful_start latches the symbol phase of this beat into theta */
void nco_beat(struct nco *nco, uint32_t mix_word, uint32_t sym_word, int useful_start, int guard,
              int16_t *sine, int16_t *cosine);

#endif
