#include "mixer.h"

static int64_t shift_floor(int64_t value, int bits)
{
    return value >= 0 ? value >> bits : -((-value - 1) >> bits) - 1;
}

static int16_t mixer_round(int64_t sum)
{
    int64_t value = shift_floor(sum + 16384, 15);

    if (value > 32767) {
        return 32767;
    }
    if (value < -32767) {
        return -32767;
    }
    return (int16_t)value;
}

void mixer_apply(int16_t in_i, int16_t in_q, int16_t sine, int16_t cosine,
                 int16_t *out_i, int16_t *out_q)
{
    int64_t sum_i = (int64_t)in_i * cosine + (int64_t)in_q * sine;
    int64_t sum_q = (int64_t)in_q * cosine - (int64_t)in_i * sine;

    *out_i = mixer_round(sum_i);
    *out_q = mixer_round(sum_q);
}
