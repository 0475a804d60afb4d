#include "combiner.h"

#include <math.h>
#include <string.h>

#define TURN_FINE 0xffffffu

static const double pi = 3.14159265358979323846;

int16_t combiner_sine(unsigned phase)
{
    unsigned index = (phase & 0x100) ? (~phase & 0xff) : (phase & 0xff);
    long magnitude = lround(32767.0 * sin(2.0 * pi * (index + 0.5) / 1024.0));
    return (int16_t)((phase & 0x200) ? -magnitude : magnitude);
}

unsigned combiner_bin_address(unsigned half, unsigned grid, int first_bin, unsigned tone)
{
    unsigned bits = grid ? 8 : 7;
    unsigned bin = (unsigned)(first_bin + (int)tone) & ((1u << bits) - 1);
    unsigned reversed = 0;
    unsigned b;

    for (b = 0; b < bits; b++)
        if (bin & (1u << b))
            reversed |= 1u << (bits - 1 - b);
    return (half & 1) * 256 + reversed;
}

uint32_t combiner_slope(uint16_t current, uint16_t previous)
{
    int32_t difference = (int16_t)(uint16_t)(current - previous);
    int64_t product = (int64_t)difference * 2396745;
    return (uint32_t)dmrs_floor_shift(product + 32768, 16) & TURN_FINE;
}

uint32_t combiner_rotation_phase(const combiner_state_t *state, const combiner_job_t *job,
                                 unsigned antenna)
{
    const dmrs_loop_t *loop = &state->loop[job->channel][antenna];
    uint32_t theta_fine = (uint32_t)job->theta << 8;
    uint32_t distance = (uint32_t)job->distance;

    switch (job->op) {
    case COMBINER_ADD:
        return (theta_fine - loop->phase - distance * loop->frequency) & TURN_FINE;
    case COMBINER_REWRITE: {
        uint32_t slope = job->first ? 0
                       : combiner_slope(loop->measured_current, loop->measured_previous);
        return (0u - ((uint32_t)loop->measured_current << 8) - distance * slope) & TURN_FINE;
    }
    default:
        return theta_fine;
    }
}

void combiner_rotate(uint32_t sample, uint32_t phase, int32_t *in_phase, int32_t *quadrature)
{
    unsigned index = (phase >> 14) & 0x3ff;
    int64_t sine = combiner_sine(index);
    int64_t cosine = combiner_sine((index + 256) & 0x3ff);
    int64_t x = (int16_t)(sample & 0xffff);
    int64_t y = (int16_t)(sample >> 16);

    *in_phase = dmrs_floor_shift(x * cosine - y * sine + 16384, 15);
    *quadrature = dmrs_floor_shift(x * sine + y * cosine + 16384, 15);
}

void combiner_state_init(combiner_state_t *state)
{
    unsigned c;

    memset(state, 0, sizeof(*state));
    for (c = 0; c < COMBINER_MAX_CHANNELS; c++) {
        state->config[c].phase_shift = 2;
        state->config[c].freq_shift = 4;
    }
}

static uint32_t saturate16(int32_t value)
{
    if (value > 32767)
        value = 32767;
    if (value < -32768)
        value = -32768;
    return (uint32_t)value & 0xffff;
}

static void apply_request(combiner_state_t *state, const combiner_request_t *request)
{
    uint64_t *entry = &state->entries[request->channel][request->addr];

    if (request->op == COMBINER_ACC_WRITE) {
        *entry = request->data;
    } else {
        uint32_t in_phase = (uint32_t)*entry + (uint32_t)request->data;
        uint32_t quadrature = (uint32_t)(*entry >> 32) + (uint32_t)(request->data >> 32);
        *entry = ((uint64_t)quadrature << 32) | in_phase;
    }
}

void combiner_run_job(combiner_state_t *state, const combiner_job_t *job,
                      const combiner_capture_t capture,
                      combiner_request_t *requests, int *request_count,
                      combiner_request_t *reads, int *read_count)
{
    unsigned channel = job->channel;
    const combiner_config_t *config = &state->config[channel];
    uint32_t phase[2];
    dmrs_correlation_t correlation[2];
    unsigned tone;
    unsigned a;

    *request_count = 0;
    *read_count = 0;
    memset(correlation, 0, sizeof(correlation));
    for (a = 0; a < 2; a++)
        phase[a] = combiner_rotation_phase(state, job, a);

    for (tone = 0; tone <= job->tones_m1; tone++) {
        unsigned addr = (job->entry + tone) & (COMBINER_ENTRIES - 1);
        uint32_t sample[2];
        int32_t in_phase[2];
        int32_t quadrature[2];
        combiner_request_t request;

        if (job->op == COMBINER_REWRITE) {
            uint64_t stored = state->entries[channel][addr];
            combiner_request_t *read = &reads[(*read_count)++];
            read->channel = channel;
            read->op = COMBINER_ACC_READ;
            read->addr = addr;
            read->data = 0;
            sample[0] = (uint32_t)stored;
            sample[1] = (uint32_t)(stored >> 32);
        } else {
            unsigned bin = combiner_bin_address(job->half, job->grid, job->first_bin, tone);
            sample[0] = capture[2 * channel][bin];
            sample[1] = capture[2 * channel + 1][bin];
        }

        if (job->op == COMBINER_DMRS) {
            unsigned code = (config->dmrs_ref >> (2 * (tone % 12))) & 3;
            dmrs_correlate(&correlation[0], sample[0], code);
            dmrs_correlate(&correlation[1], sample[1], code);
            continue;
        }

        for (a = 0; a < 2; a++)
            combiner_rotate(sample[a], phase[a], &in_phase[a], &quadrature[a]);

        request.channel = channel;
        request.addr = addr;
        if (job->op == COMBINER_STORE) {
            request.op = COMBINER_ACC_WRITE;
            request.data = ((uint64_t)saturate16(quadrature[1]) << 48)
                         | ((uint64_t)saturate16(in_phase[1]) << 32)
                         | ((uint64_t)saturate16(quadrature[0]) << 16)
                         | saturate16(in_phase[0]);
        } else {
            uint32_t sum_i = (uint32_t)(in_phase[0] + in_phase[1]);
            uint32_t sum_q = (uint32_t)(quadrature[0] + quadrature[1]);
            request.op = (job->op == COMBINER_ADD) ? COMBINER_ACC_ADD : COMBINER_ACC_WRITE;
            request.data = ((uint64_t)sum_q << 32) | sum_i;
        }
        apply_request(state, &request);
        requests[(*request_count)++] = request;
    }

    if (job->op == COMBINER_DMRS) {
        for (a = 0; a < 2; a++) {
            uint16_t angle = dmrs_cordic_angle(correlation[a].i, correlation[a].q);
            uint16_t measured = (uint16_t)(angle + job->theta);
            dmrs_loop_update(&state->loop[channel][a], measured, job->first != 0,
                             config->phase_shift, config->freq_shift);
        }
    }
}
