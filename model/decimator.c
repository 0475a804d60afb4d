#include "decimator.h"

#include <string.h>

/* values of rtl/nbfe_decimator_taps.sv, outer tap first */
static const int32_t taps[4] = {-1415, -1942, 4713, 14673};
static const int64_t start_value = 47795;

static int64_t wrap(int64_t value, int bits)
{
    uint64_t mask = (UINT64_C(1) << bits) - 1;
    uint64_t field = (uint64_t)value & mask;

    if (field >> (bits - 1)) {
        return (int64_t)(field | ~mask);
    }
    return (int64_t)field;
}

static int64_t shift_floor(int64_t value, int bits)
{
    return value >= 0 ? value >> bits : -((-value - 1) >> bits) - 1;
}

static int64_t saturate(int64_t value, int64_t low, int64_t high)
{
    return value < low ? low : value > high ? high : value;
}

int32_t decimator_tap(int index)
{
    return taps[index < 4 ? index : 7 - index];
}

int64_t decimator_start_value(void)
{
    return start_value;
}

void decimator_reset(struct decimator *decimator)
{
    memset(decimator, 0, sizeof *decimator);
}

void decimator_start(struct decimator *decimator, int grid)
{
    decimator->grid = grid;
    memset(decimator->integrator, 0, sizeof decimator->integrator);
}

static void decimator_cic_sample(struct decimator *decimator, int stream)
{
    int64_t *integrator = decimator->integrator[stream];
    int64_t *delay = decimator->comb[stream];
    int32_t *line = decimator->line[stream];
    int64_t value = shift_floor(integrator[2], 1);

    for (int stage = 0; stage < DECIMATOR_STAGES; stage++) {
        int64_t difference = wrap(value - delay[stage], 22);
        delay[stage] = value;
        value = difference;
    }

    memmove(&line[1], &line[0], (DECIMATOR_TAPS - 1) * sizeof line[0]);
    line[0] = (int32_t)saturate(shift_floor(value, 4), -65536, 65535);
}

static int16_t decimator_fir(const struct decimator *decimator, int stream)
{
    const int32_t *line = decimator->line[stream];
    int64_t accumulator = start_value;

    for (int k = 0; k < DECIMATOR_TAPS; k++) {
        accumulator += (int64_t)decimator_tap(k) * line[DECIMATOR_TAPS - 1 - k];
    }
    return (int16_t)saturate(shift_floor(accumulator, 16), -32767, 32767);
}

unsigned decimator_block_offset(int grid)
{
    return grid ? 15u : 7u;
}

int decimator_beat(struct decimator *decimator, const int16_t mixed[DECIMATOR_STREAMS],
                   unsigned beat_count, int16_t out[DECIMATOR_STREAMS])
{
    int shift = decimator->grid ? 0 : 3;
    unsigned cic_mask = decimator->grid ? 15u : 7u;
    unsigned block_mask = decimator->grid ? 31u : 15u;
    unsigned position = beat_count - decimator_block_offset(decimator->grid);

    for (int stream = 0; stream < DECIMATOR_STREAMS; stream++) {
        int64_t *integrator = decimator->integrator[stream];
        integrator[0] = wrap(integrator[0] + (int64_t)mixed[stream] * (1 << shift), 29);
        integrator[1] = wrap(integrator[1] + shift_floor(integrator[0], 3), 26);
        integrator[2] = wrap(integrator[2] + shift_floor(integrator[1], 3), 23);
    }

    if ((position & cic_mask) != cic_mask) {
        return 0;
    }
    for (int stream = 0; stream < DECIMATOR_STREAMS; stream++) {
        decimator_cic_sample(decimator, stream);
    }

    if ((position & block_mask) != block_mask) {
        return 0;
    }
    for (int stream = 0; stream < DECIMATOR_STREAMS; stream++) {
        out[stream] = decimator_fir(decimator, stream);
    }
    return 1;
}
