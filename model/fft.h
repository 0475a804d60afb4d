#ifndef NBFE_FFT_H
#define NBFE_FFT_H

#include <stdint.h>

#define FFT_TABLE_POINTS 256
#define FFT_MAX_POINTS   256

/* quarter-wave magnitude round(32768 sin(2 pi index / 256)), index 0 to 64 */
uint16_t fft_twiddle(unsigned index);

/*
 * In-place transform of 1 << log2_points words, each {Q[31:16], I[15:0]}.
 * Bin k is left at word bitreverse(k), scaled by 1 / points.
 */
void fft_transform(uint32_t *words, unsigned log2_points);

unsigned fft_bit_reverse(unsigned value, unsigned bits);

#endif
