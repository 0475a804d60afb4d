#include "fft.h"

#include <math.h>

static int64_t floor_shift(int64_t value, unsigned bits)
{
    int64_t unit = (int64_t)1 << bits;

    if (value >= 0)
        return value / unit;
    return -((-value + unit - 1) / unit);
}

/* value / 2 rounded to nearest, ties to even */
static int32_t round_half(int32_t value)
{
    int64_t quotient = floor_shift(value, 1);
    int64_t remainder = value - 2 * quotient;

    return (int32_t)(quotient + (remainder & quotient & 1));
}

/* value / 65536 rounded to nearest, ties to even */
static int32_t round_product(int64_t value)
{
    int64_t quotient = floor_shift(value, 16);
    int64_t remainder = value - quotient * 65536;

    if (remainder > 32768 || (remainder == 32768 && (quotient & 1)))
        quotient++;
    return (int32_t)quotient;
}

static int32_t saturate(int32_t value)
{
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return value;
}

static int32_t word_real(uint32_t word)
{
    return (int16_t)(word & 0xffffu);
}

static int32_t word_imag(uint32_t word)
{
    return (int16_t)(word >> 16);
}

static uint32_t make_word(int32_t real, int32_t imag)
{
    return ((uint32_t)(uint16_t)imag << 16) | (uint16_t)real;
}

uint16_t fft_twiddle(unsigned index)
{
    const double pi = 3.14159265358979323846;

    return (uint16_t)lround(32768.0 * sin(2.0 * pi * index / FFT_TABLE_POINTS));
}

unsigned fft_bit_reverse(unsigned value, unsigned bits)
{
    unsigned result = 0;

    for (unsigned b = 0; b < bits; b++)
        result |= ((value >> b) & 1u) << (bits - 1 - b);
    return result;
}

static void butterfly(uint32_t *first, uint32_t *second, unsigned k)
{
    int32_t ar = word_real(*first);
    int32_t ai = word_imag(*first);
    int32_t br = word_real(*second);
    int32_t bi = word_imag(*second);

    /* the cosine sign moves into the difference, both tables are magnitudes */
    int negative = k > 64;
    int64_t dr = negative ? br - ar : ar - br;
    int64_t di = negative ? bi - ai : ai - bi;
    int64_t cosine = fft_twiddle(negative ? k - 64 : 64 - k);
    int64_t sine = fft_twiddle(negative ? 128 - k : k);

    int64_t real = dr * cosine + (negative ? -di * sine : di * sine);
    int64_t imag = di * cosine - (negative ? -dr * sine : dr * sine);

    *first = make_word(round_half(ar + br), round_half(ai + bi));
    *second = make_word(saturate(round_product(real)), saturate(round_product(imag)));
}

void fft_transform(uint32_t *words, unsigned log2_points)
{
    unsigned points = 1u << log2_points;

    for (int p = (int)log2_points - 1; p >= 0; p--) {
        unsigned span = 1u << p;

        for (unsigned i = 0; i < points / 2; i++) {
            unsigned a = ((i >> p) << (p + 1)) | (i & (span - 1));
            unsigned k = (a & (span - 1)) << (7 - p);

            butterfly(&words[a], &words[a | span], k);
        }
    }
}
