#ifndef NBFE_COMBINER_H
#define NBFE_COMBINER_H

#include <stdint.h>
#include "dmrs.h"

#define COMBINER_MAX_CHANNELS 3
#define COMBINER_ENTRIES      512
#define COMBINER_MAX_REQUESTS 256

enum combiner_op {
    COMBINER_STORE = 0,
    COMBINER_ADD = 1,
    COMBINER_DMRS = 2,
    COMBINER_REWRITE = 3
};

enum combiner_acc_op {
    COMBINER_ACC_WRITE = 0,
    COMBINER_ACC_ADD = 1,
    COMBINER_ACC_READ = 2
};

typedef struct {
    unsigned op;
    unsigned channel;
    unsigned half;
    unsigned grid;
    int first_bin;
    unsigned tones_m1;
    unsigned entry;
    uint16_t theta;
    int distance;
    unsigned first;
} combiner_job_t;

typedef struct {
    unsigned channel;
    unsigned op;
    unsigned addr;
    uint64_t data;
} combiner_request_t;

typedef struct {
    uint32_t dmrs_ref;
    unsigned phase_shift;
    unsigned freq_shift;
} combiner_config_t;

/* entries mirrors the repetition buffers so that REWRITE reads see what the
   combiner wrote or added before */
typedef struct {
    combiner_config_t config[COMBINER_MAX_CHANNELS];
    dmrs_loop_t loop[COMBINER_MAX_CHANNELS][2];
    uint64_t entries[COMBINER_MAX_CHANNELS][COMBINER_ENTRIES];
} combiner_state_t;

/* capture holds the capture macros, macro 2 c + antenna */
typedef uint32_t combiner_capture_t[2 * COMBINER_MAX_CHANNELS][512];

int16_t combiner_sine(unsigned phase);
unsigned combiner_bin_address(unsigned half, unsigned grid, int first_bin, unsigned tone);
uint32_t combiner_slope(uint16_t current, uint16_t previous);
uint32_t combiner_rotation_phase(const combiner_state_t *state, const combiner_job_t *job,
                                 unsigned antenna);
void combiner_rotate(uint32_t sample, uint32_t phase, int32_t *in_phase, int32_t *quadrature);
void combiner_state_init(combiner_state_t *state);

/* runs one job; writes the WRITE and ADD requests to requests and the READ
   requests to reads, and returns the number of each through the counts */
void combiner_run_job(combiner_state_t *state, const combiner_job_t *job,
                      const combiner_capture_t capture,
                      combiner_request_t *requests, int *request_count,
                      combiner_request_t *reads, int *read_count);

#endif
