#include "dmrs.h"

/* round(2^20 atan(2^-i) / (2 pi)) */
const uint32_t dmrs_arctangent[DMRS_CORDIC_ITERATIONS] = {
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
};

int32_t dmrs_floor_shift(int64_t value, unsigned shift)
{
    if (value >= 0)
        return (int32_t)(value >> shift);
    return (int32_t)(-((-value - 1) >> shift) - 1);
}

static int32_t sign_extend(uint32_t value, unsigned bits)
{
    uint32_t mask = (bits < 32) ? ((1u << bits) - 1) : 0xffffffffu;
    uint32_t sign = 1u << (bits - 1);
    value &= mask;
    return (int32_t)((value ^ sign) - sign);
}

void dmrs_correlate(dmrs_correlation_t *correlation, uint32_t sample, unsigned code)
{
    int32_t in_phase = (int16_t)(sample & 0xffff);
    int32_t quadrature = (int16_t)(sample >> 16);
    int32_t difference = in_phase - quadrature;
    int32_t sum = in_phase + quadrature;
    int32_t term_i;
    int32_t term_q;

    /* y (1 + j) j^k, a rotation by the conjugate reference scaled by sqrt(2) */
    switch (code & 3) {
    case 1:
        term_i = difference;
        term_q = sum;
        break;
    case 0:
        term_i = -sum;
        term_q = difference;
        break;
    case 2:
        term_i = sum;
        term_q = -difference;
        break;
    default:
        term_i = -difference;
        term_q = -sum;
        break;
    }
    correlation->i = sign_extend((uint32_t)(correlation->i + term_i), 24);
    correlation->q = sign_extend((uint32_t)(correlation->q + term_q), 24);
}

static int in_normal_range(int32_t value)
{
    return value >= -(1 << 22) && value < (1 << 22);
}

uint16_t dmrs_cordic_angle(int32_t x, int32_t y)
{
    uint32_t angle = 0;
    int count;
    int i;

    x = sign_extend((uint32_t)x, 24);
    y = sign_extend((uint32_t)y, 24);

    for (count = 0; count < DMRS_NORMALIZE_LIMIT; count++) {
        if (!in_normal_range(x) || !in_normal_range(y))
            break;
        x *= 2;
        y *= 2;
    }

    /* a half-turn rotation by the one's complement */
    if (x < 0) {
        x = -x - 1;
        y = -y - 1;
        angle = 1u << 19;
    }

    for (i = 0; i < DMRS_CORDIC_ITERATIONS; i++) {
        int32_t shifted_x = dmrs_floor_shift(x, (unsigned)i);
        int32_t shifted_y = dmrs_floor_shift(y, (unsigned)i);
        if (y >= 0) {
            x += shifted_y;
            y -= shifted_x;
            angle += dmrs_arctangent[i];
        } else {
            x -= shifted_y;
            y += shifted_x;
            angle -= dmrs_arctangent[i];
        }
        angle &= 0xfffff;
    }

    return (uint16_t)(((angle + 8) >> 4) & 0xffff);
}

void dmrs_loop_update(dmrs_loop_t *loop, uint16_t measured, int first,
                      unsigned phase_shift, unsigned freq_shift)
{
    uint32_t measured_fine = (uint32_t)measured << 8;

    if (first) {
        loop->phase = measured_fine;
        loop->frequency = 0;
    } else {
        uint32_t predicted = (loop->phase + 8 * loop->frequency - loop->frequency) & 0xffffff;
        int32_t error = sign_extend(measured_fine - predicted, 24);
        loop->phase = (predicted + (uint32_t)dmrs_floor_shift(error, phase_shift & 15)) & 0xffffff;
        loop->frequency = (loop->frequency + (uint32_t)dmrs_floor_shift(error, freq_shift & 15)) & 0xffffff;
    }
    loop->measured_previous = loop->measured_current;
    loop->measured_current = measured;
}
