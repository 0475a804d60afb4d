#ifndef NBFE_DMRS_H
#define NBFE_DMRS_H

#include <stdint.h>

#define DMRS_CORDIC_ITERATIONS 16
#define DMRS_NORMALIZE_LIMIT   23

/* phase and frequency in turns x 2^24, measured phases in turns x 2^16 */
typedef struct {
    uint32_t phase;
    uint32_t frequency;
    uint16_t measured_previous;
    uint16_t measured_current;
} dmrs_loop_t;

typedef struct {
    int32_t i;
    int32_t q;
} dmrs_correlation_t;

extern const uint32_t dmrs_arctangent[DMRS_CORDIC_ITERATIONS];

int32_t dmrs_floor_shift(int64_t value, unsigned shift);
void dmrs_correlate(dmrs_correlation_t *correlation, uint32_t sample, unsigned code);
uint16_t dmrs_cordic_angle(int32_t x, int32_t y);
void dmrs_loop_update(dmrs_loop_t *loop, uint16_t measured, int first,
                      unsigned phase_shift, unsigned freq_shift);

#endif
