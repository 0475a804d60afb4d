#include "decimator.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>

static const double pi = 3.14159265358979323846;
static const double input_rate = 30.72e6;

struct grid {
    const char *name;
    int grid;
    int ratio;
    double edge;
};

/* gain of the bit-exact decimator for a complex tone of amplitude 30000 at frequency */
static double tone_gain(int grid, int ratio, double frequency)
{
    struct decimator decimator;
    int16_t mixed[4];
    int16_t out[4];
    double output_rate = input_rate / ratio;
    double alias = frequency - output_rate * floor(frequency / output_rate + 0.5);
    double sum_re = 0.0;
    double sum_im = 0.0;
    int outputs = 0;
    const int settle = 8;
    const int measured = 512;

    decimator_reset(&decimator);
    decimator_start(&decimator, grid);
    for (long n = 0; outputs < settle + measured; n++) {
        double angle = 2.0 * pi * frequency / input_rate * (double)n;
        mixed[0] = (int16_t)lround(30000.0 * cos(angle));
        mixed[1] = (int16_t)lround(30000.0 * sin(angle));
        mixed[2] = mixed[0];
        mixed[3] = mixed[1];
        if (decimator_beat(&decimator, mixed, (unsigned)(n % 30720), out)) {
            if (outputs >= settle) {
                double phase = -2.0 * pi * alias / output_rate * outputs;
                sum_re += out[0] * cos(phase) - out[1] * sin(phase);
                sum_im += out[0] * sin(phase) + out[1] * cos(phase);
            }
            outputs++;
        }
    }
    return hypot(sum_re, sum_im) / measured / 30000.0;
}

/* centre of the impulse response in beats, from an impulse to the last beat of each output block */
static double group_delay(int grid, int ratio)
{
    double total = 0.0;

    for (int phase = 0; phase < ratio; phase++) {
        struct decimator decimator;
        int16_t mixed[4] = {0, 0, 0, 0};
        int16_t out[4];
        double weight = 0.0;
        double moment = 0.0;
        long impulse = 10L * ratio + phase;

        decimator_reset(&decimator);
        decimator_start(&decimator, grid);
        for (long n = 0; n < impulse + 20L * ratio; n++) {
            mixed[0] = n == impulse ? 30000 : 0;
            if (decimator_beat(&decimator, mixed, (unsigned)n, out)) {
                moment += (double)out[0] * (double)n;
                weight += out[0];
            }
        }
        total += moment / weight - (double)impulse;
    }
    return total / ratio;
}

/* centre of the captured response to an impulse at the first useful beat of a symbol, in beats
   after sample 0; sample n of the symbol is output k + 1 + n of the slot, with k the first useful
   beat over the ratio, and output m of the slot ends at beat ratio (m + 1) + offset - 1 */
static double impulse_centre(int grid, int ratio, long impulse)
{
    struct decimator decimator;
    int16_t mixed[4] = {0, 0, 0, 0};
    int16_t out[4];
    long offset = (long)decimator_block_offset(grid);
    long first_sample = impulse / ratio + 1;
    double weight = 0.0;
    double moment = 0.0;

    decimator_reset(&decimator);
    decimator_start(&decimator, grid);
    for (long n = 0; n < impulse + 8L * ratio; n++) {
        mixed[0] = n == impulse ? 30000 : 0;
        if (decimator_beat(&decimator, mixed, (unsigned)(n % 30720), out)) {
            long sample = (n + 1 - offset) / ratio - 1 - first_sample;
            moment += (double)out[0] * (double)sample;
            weight += out[0];
        }
    }
    return moment / weight * ratio;
}

int main(int argc, char **argv)
{
    static const struct grid grids[] = {
        {"15 kHz, 72 tones", 0, 16, 540e3},
        {"15 kHz, 12 tones", 0, 16, 90e3},
        {"3.75 kHz, 48 tones", 1, 32, 90e3},
        {"3.75 kHz, 72 tones", 1, 32, 135e3},
    };
    double limits[4][2];
    double delay_limit[2];
    double alignment;
    int passed = 0;
    int failed = 0;

    /* per band: largest flatness and smallest rejection in dB, then the two group delays and the
       centre of the response to an impulse at a first useful beat after sample 0, in beats */
    if (argc != 12) {
        fprintf(stderr, "usage: %s FLATNESS REJECTION (x4) DELAY15K DELAY3K75 ALIGNMENT\n", argv[0]);
        return 1;
    }
    for (int i = 0; i < 4; i++) {
        limits[i][0] = atof(argv[1 + 2 * i]);
        limits[i][1] = atof(argv[2 + 2 * i]);
    }
    delay_limit[0] = atof(argv[9]);
    delay_limit[1] = atof(argv[10]);
    alignment = atof(argv[11]);

    for (int i = 0; i < 4; i++) {
        const struct grid *g = &grids[i];
        double output_rate = input_rate / g->ratio;
        double low = 1e9, high = 0.0, alias = 0.0;

        for (int k = 0; k <= 40; k++) {
            double gain = tone_gain(g->grid, g->ratio, -g->edge + 2.0 * g->edge * k / 40);
            low = fmin(low, gain);
            high = fmax(high, gain);
        }
        for (int band = 1; band * output_rate - g->edge < input_rate / 2; band++) {
            for (int sign = -1; sign <= 1; sign += 2) {
                for (int k = 0; k <= 20; k++) {
                    double f = sign * band * output_rate - g->edge + 2.0 * g->edge * k / 20;
                    if (fabs(f) <= input_rate / 2) {
                        alias = fmax(alias, tone_gain(g->grid, g->ratio, f));
                    }
                }
            }
        }
        double flatness = 20.0 * log10(high / low);
        double rejection = 20.0 * log10(low / alias);
        int ok = flatness <= limits[i][0] && rejection >= limits[i][1];
        printf("%-20s pass band +-%4.0f kHz: flatness %.2f dB, gain %.2f to %.2f dB, alias rejection %.1f dB\n",
               g->name, g->edge / 1e3, flatness, 20.0 * log10(low), 20.0 * log10(high), rejection);
        if (ok) {
            passed++;
        } else {
            failed++;
            printf("FAIL %s: limits %.2f dB flatness, %.1f dB rejection\n", g->name, limits[i][0], limits[i][1]);
        }
    }

    for (int i = 0; i < 2; i++) {
        int ratio = i ? 32 : 16;
        double delay = group_delay(i, ratio);
        int ok = fabs(delay - delay_limit[i]) < 0.05;
        printf("%s group delay %.2f beats from a beat to the last beat of an output block\n",
               i ? "3.75 kHz" : "15 kHz", delay);
        if (ok) {
            passed++;
        } else {
            failed++;
            printf("FAIL group delay, expected %.2f\n", delay_limit[i]);
        }
    }

    /* symbols of one slot starting at beat_count 0 */
    for (int i = 0; i < 2; i++) {
        int ratio = i ? 32 : 16;
        long first_useful = i ? 256 : 160;
        long symbol_beats = i ? 8448 : 2192;
        double low = 1e9, high = -1e9;

        for (int symbol = 0; symbol < 7; symbol++) {
            double centre = impulse_centre(i, ratio, first_useful + symbol_beats * symbol);
            low = fmin(low, centre);
            high = fmax(high, centre);
            if (fabs(centre - alignment) < 0.1) {
                passed++;
            } else {
                failed++;
                printf("FAIL %s symbol %d: impulse centred %.3f beats after sample 0, expected %.2f\n",
                       i ? "3.75 kHz" : "15 kHz", symbol, centre, alignment);
            }
        }
        printf("%s impulse at a first useful beat centred %.3f to %.3f beats after sample 0\n",
               i ? "3.75 kHz" : "15 kHz", low, high);
    }

    printf("%d passed, %d failed\n", passed, failed);
    return failed != 0;
}
