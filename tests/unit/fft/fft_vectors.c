#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fft.h"

#define CHANNELS 2
#define ANTENNAS 2

typedef struct {
    char label[64];
    unsigned grid[CHANNELS];
    unsigned symbols[CHANNELS];
    char stimulus[16];
    unsigned spacing[CHANNELS];
    unsigned jitter;
    unsigned offset;
    unsigned read_gap;
    unsigned long seed;
} scenario_t;

static uint64_t random_state;

static uint64_t random_next(void)
{
    uint64_t z = (random_state += 0x9e3779b97f4a7c15ull);

    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

static int32_t random_range(int32_t low, int32_t high)
{
    return low + (int32_t)(random_next() % (uint64_t)(high - low + 1));
}

static uint32_t make_word(int32_t real, int32_t imag)
{
    return ((uint32_t)(uint16_t)imag << 16) | (uint16_t)real;
}

/* true when the stimulus stays inside the circle of radius 32767 */
static int generate(const char *stimulus, uint32_t *words, unsigned points)
{
    const double pi = 3.14159265358979323846;

    if (strcmp(stimulus, "random") == 0) {
        for (unsigned n = 0; n < points; n++) {
            int32_t real;
            int32_t imag;

            do {
                real = random_range(-32767, 32767);
                imag = random_range(-32767, 32767);
            } while ((double)real * real + (double)imag * imag > 32767.0 * 32767.0);
            words[n] = make_word(real, imag);
        }
        return 1;
    }
    if (strcmp(stimulus, "tone") == 0) {
        unsigned bin = (unsigned)random_range(0, (int32_t)points - 1);
        double phase = 2.0 * pi * (double)(random_next() % 1024) / 1024.0;

        for (unsigned n = 0; n < points; n++) {
            double angle = 2.0 * pi * bin * n / points + phase;

            words[n] = make_word((int32_t)lround(32000.0 * cos(angle)), (int32_t)lround(32000.0 * sin(angle)));
        }
        return 1;
    }
    if (strcmp(stimulus, "impulse") == 0) {
        memset(words, 0, points * sizeof words[0]);
        words[random_range(0, (int32_t)points - 1)] = make_word(random_range(-23170, 23170), random_range(-23170, 23170));
        return 1;
    }
    if (strcmp(stimulus, "square") == 0) {
        for (unsigned n = 0; n < points; n++)
            words[n] = make_word(random_range(-32768, 32767), random_range(-32768, 32767));
        return 0;
    }
    if (strcmp(stimulus, "extreme") == 0) {
        static const int32_t corner[4] = { -32768, -32767, 0, 32767 };

        for (unsigned n = 0; n < points; n++)
            words[n] = make_word(corner[random_next() % 4], corner[random_next() % 4]);
        return 0;
    }
    fprintf(stderr, "unknown stimulus %s\n", stimulus);
    exit(2);
}

/* model against a double-precision DFT scaled by 1 / points */
static int check_float(const uint32_t *input, const uint32_t *output, unsigned log2_points,
                       double *worst_error, double *worst_rms)
{
    const double pi = 3.14159265358979323846;
    unsigned points = 1u << log2_points;
    double largest = 0.0;
    double squares = 0.0;

    for (unsigned k = 0; k < points; k++) {
        double real = 0.0;
        double imag = 0.0;
        uint32_t word = output[fft_bit_reverse(k, log2_points)];

        for (unsigned n = 0; n < points; n++) {
            double angle = -2.0 * pi * (double)((k * n) % points) / points;
            double xr = (int16_t)(input[n] & 0xffffu);
            double xi = (int16_t)(input[n] >> 16);

            real += xr * cos(angle) - xi * sin(angle);
            imag += xr * sin(angle) + xi * cos(angle);
        }
        double error_real = (int16_t)(word & 0xffffu) - real / points;
        double error_imag = (int16_t)(word >> 16) - imag / points;

        largest = fmax(largest, fmax(fabs(error_real), fabs(error_imag)));
        squares += error_real * error_real + error_imag * error_imag;
    }
    double rms = sqrt(squares / (2.0 * points));

    *worst_error = fmax(*worst_error, largest);
    *worst_rms = fmax(*worst_rms, rms);

    /* at most 2 LSB a stage per component, and 1 LSB rms */
    return largest <= 2.0 * log2_points && rms <= 1.0;
}

static void write_words(FILE *file, const uint32_t *words, unsigned count)
{
    for (unsigned n = 0; n < count; n++)
        fprintf(file, "%08x\n", words[n]);
}

int main(int argc, char **argv)
{
    if (argc != 3) {
        fprintf(stderr, "usage: %s CASES OUTPUT_DIR\n", argv[0]);
        return 2;
    }

    FILE *cases = fopen(argv[1], "r");

    if (!cases) {
        perror(argv[1]);
        return 2;
    }

    static scenario_t scenarios[64];
    unsigned count = 0;
    char line[256];

    while (fgets(line, sizeof line, cases)) {
        scenario_t *s = &scenarios[count];

        if (line[0] == '#' || line[strspn(line, " \t\r\n")] == '\0')
            continue;
        if (count == 64 || sscanf(line, "%63s %u %u %u %u %15s %u %u %u %u %u %lu", s->label, &s->grid[0], &s->grid[1],
                                  &s->symbols[0], &s->symbols[1], s->stimulus, &s->spacing[0], &s->spacing[1],
                                  &s->jitter, &s->offset, &s->read_gap, &s->seed) != 12) {
            fprintf(stderr, "bad case line: %s", line);
            return 2;
        }
        count++;
    }
    fclose(cases);

    char path[1024];
    FILE *plan;
    FILE *input[CHANNELS];
    FILE *expect[CHANNELS];

    snprintf(path, sizeof path, "%s/plan.txt", argv[2]);
    plan = fopen(path, "w");
    for (unsigned c = 0; c < CHANNELS; c++) {
        snprintf(path, sizeof path, "%s/input%u.hex", argv[2], c);
        input[c] = fopen(path, "w");
        snprintf(path, sizeof path, "%s/expect%u.hex", argv[2], c);
        expect[c] = fopen(path, "w");
        if (!input[c] || !expect[c]) {
            perror(path);
            return 2;
        }
    }
    if (!plan) {
        perror("plan.txt");
        return 2;
    }

    unsigned passed = 0;
    unsigned failed = 0;
    unsigned unchecked = 0;
    double worst_error[2] = { 0.0, 0.0 };
    double worst_rms[2] = { 0.0, 0.0 };

    fprintf(plan, "%u\n", count);
    for (unsigned i = 0; i < count; i++) {
        scenario_t *s = &scenarios[i];

        fprintf(plan, "%s %u %u %u %u %u %u %u %u %u %lu\n", s->label, s->grid[0], s->grid[1], s->symbols[0],
                s->symbols[1], s->spacing[0], s->spacing[1], s->jitter, s->offset, s->read_gap, s->seed);
        random_state = s->seed;

        for (unsigned c = 0; c < CHANNELS; c++) {
            unsigned log2_points = s->grid[c] ? 8 : 7;
            unsigned points = 1u << log2_points;

            for (unsigned n = 0; n < s->symbols[c]; n++) {
                for (unsigned a = 0; a < ANTENNAS; a++) {
                    uint32_t words[FFT_MAX_POINTS];
                    uint32_t result[FFT_MAX_POINTS];
                    int bounded = generate(s->stimulus, words, points);

                    memcpy(result, words, sizeof words);
                    fft_transform(result, log2_points);
                    write_words(input[c], words, points);
                    write_words(expect[c], result, points);

                    if (!bounded) {
                        unchecked++;
                    } else if (check_float(words, result, log2_points, &worst_error[s->grid[c]],
                                           &worst_rms[s->grid[c]])) {
                        passed++;
                    } else {
                        failed++;
                        printf("FAIL %s channel %u symbol %u antenna %u: model off the DFT\n", s->label, c, n, a);
                    }
                }
            }
        }
    }

    fclose(plan);
    for (unsigned c = 0; c < CHANNELS; c++) {
        fclose(input[c]);
        fclose(expect[c]);
    }

    printf("model against DFT, 128 points: largest error %.3f LSB, rms %.3f LSB\n", worst_error[0], worst_rms[0]);
    printf("model against DFT, 256 points: largest error %.3f LSB, rms %.3f LSB\n", worst_error[1], worst_rms[1]);
    printf("model against DFT, %u transforms with saturating inputs not compared\n", unchecked);
    printf("model: %u passed, %u failed\n", passed, failed);
    return 0;
}
