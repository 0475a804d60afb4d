#ifndef NBFE_MIXER_H
#define NBFE_MIXER_H

#include <stdint.h>

/* (in_i + j in_q) (cosine - j sine) / 2^15, rounded half up, saturated to +-32767 */
void mixer_apply(int16_t in_i, int16_t in_q, int16_t sine, int16_t cosine,
                 int16_t *out_i, int16_t *out_q);

#endif
