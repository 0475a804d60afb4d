#ifndef NBFE_NCO_H
#define NBFE_NCO_H

#include <stdint.h>

struct nco {
    uint32_t mix_phase;
    uint32_t sym_phase;
    uint16_t theta;
};

/* quarter-wave table value for a 10-bit phase, round(32767 sin(2 pi (phase + 0.5) / 1024)) */
int16_t nco_sine(unsigned phase);

/* enable: both accumulators cleared */
void nco_start(struct nco *nco);

/* one beat: sine and cosine of the beat's mixing phase, then both accumulators advance;
   useful_start latches the symbol phase of this beat into theta */
void nco_beat(struct nco *nco, uint32_t mix_word, uint32_t sym_word, int useful_start,
              int16_t *sine, int16_t *cosine);

#endif
