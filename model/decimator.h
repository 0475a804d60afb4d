#ifndef NBFE_DECIMATOR_H
#define NBFE_DECIMATOR_H

#include <stdint.h>

/* streams in the order I0, Q0, I1, Q1 */
#define DECIMATOR_STREAMS 4
#define DECIMATOR_STAGES 3
#define DECIMATOR_TAPS 8

struct decimator {
    int grid;
    int64_t integrator[DECIMATOR_STREAMS][DECIMATOR_STAGES];
    int64_t comb[DECIMATOR_STREAMS][DECIMATOR_STAGES];
    int32_t line[DECIMATOR_STREAMS][DECIMATOR_TAPS];
};

/* reset: every register zero */
void decimator_reset(struct decimator *decimator);

/* enable: grid latched, integrators cleared; comb delays and delay lines keep their contents */
void decimator_start(struct decimator *decimator, int grid);

/* beats from a multiple of the block length (16 or 32 beats of beat_count) to the first beat
   of a decimation block */
unsigned decimator_block_offset(int grid);

/* one mixed beat; beat_count less the block offset gives the position in the decimation block.
   Returns 1 and fills out when the beat completes an output block. */
int decimator_beat(struct decimator *decimator, const int16_t mixed[DECIMATOR_STREAMS],
                   unsigned beat_count, int16_t out[DECIMATOR_STREAMS]);

/* the FIR taps h[0..7] and the accumulator start value */
int32_t decimator_tap(int index);
int64_t decimator_start_value(void);

#endif
