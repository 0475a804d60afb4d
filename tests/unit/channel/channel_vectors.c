#include "decimator.h"
#include "mixer.h"
#include "nco.h"

#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_EVENTS 8
/* cycles from the last beat of an output block to its capture write */
#define WRITE_LATENCY 51
/* a 3.75 kHz slot and the guard period at its end, in beats */
#define SLOT_BEATS_3K75 61440
#define GUARD_BEATS 2304

struct settings {
    int grid;
    uint32_t mix_word;
    uint32_t sym_word;
    unsigned first_count;
    long beats;
    int spacing[16];
    int spacing_count;
    uint64_t seed;
    double noise;
    double tone;
    double tone_step[2];
    long burst_start;
    long burst_length;
    long edge_start;
    long edge_length;
    int alignment;
    double alignment_expected;
    double alignment_tolerance;
    long disable_beat[MAX_EVENTS];
    long enable_beat[MAX_EVENTS];
    int events;
    int boundaries;
};

struct writer {
    int synced;
    int writing;
    int skip;
    int position;
    int symbol;
    int half;
};

static const double pi = 3.14159265358979323846;

static uint64_t random_state;

static uint32_t random_word(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static double random_uniform(void)
{
    return (random_word() + 0.5) / 4294967296.0;
}

static double random_gauss(void)
{
    return sqrt(-2.0 * log(random_uniform())) * cos(2.0 * pi * random_uniform());
}

static int16_t clip(double value)
{
    long rounded = lround(value);
    return (int16_t)(rounded > 32767 ? 32767 : rounded < -32768 ? -32768 : rounded);
}

static void read_settings(const char *path, struct settings *settings)
{
    FILE *file = fopen(path, "r");
    char key[64];

    if (!file) {
        perror(path);
        exit(1);
    }
    memset(settings, 0, sizeof *settings);
    while (fscanf(file, "%63s", key) == 1) {
        if (key[0] == '#') {
            int c;
            while ((c = fgetc(file)) != '\n' && c != EOF) {
            }
        } else if (!strcmp(key, "grid")) {
            if (fscanf(file, "%d", &settings->grid) != 1) exit(1);
        } else if (!strcmp(key, "mix_word")) {
            if (fscanf(file, "%" SCNx32, &settings->mix_word) != 1) exit(1);
        } else if (!strcmp(key, "sym_word")) {
            if (fscanf(file, "%" SCNx32, &settings->sym_word) != 1) exit(1);
        } else if (!strcmp(key, "first_count")) {
            if (fscanf(file, "%u", &settings->first_count) != 1) exit(1);
        } else if (!strcmp(key, "beats")) {
            if (fscanf(file, "%ld", &settings->beats) != 1) exit(1);
        } else if (!strcmp(key, "spacing")) {
            if (fscanf(file, "%d", &settings->spacing_count) != 1) exit(1);
            for (int i = 0; i < settings->spacing_count; i++) {
                if (fscanf(file, "%d", &settings->spacing[i]) != 1) exit(1);
            }
        } else if (!strcmp(key, "seed")) {
            if (fscanf(file, "%" SCNu64, &settings->seed) != 1) exit(1);
        } else if (!strcmp(key, "noise")) {
            if (fscanf(file, "%lf", &settings->noise) != 1) exit(1);
        } else if (!strcmp(key, "tone")) {
            if (fscanf(file, "%lf %lf %lf", &settings->tone, &settings->tone_step[0],
                       &settings->tone_step[1]) != 3) exit(1);
        } else if (!strcmp(key, "burst")) {
            if (fscanf(file, "%ld %ld", &settings->burst_start, &settings->burst_length) != 2) exit(1);
        } else if (!strcmp(key, "edge")) {
            if (fscanf(file, "%ld %ld", &settings->edge_start, &settings->edge_length) != 2) exit(1);
        } else if (!strcmp(key, "alignment")) {
            if (fscanf(file, "%lf %lf", &settings->alignment_expected, &settings->alignment_tolerance) != 2) exit(1);
            settings->alignment = 1;
        } else if (!strcmp(key, "disable")) {
            if (settings->events == MAX_EVENTS) exit(1);
            if (fscanf(file, "%ld %ld", &settings->disable_beat[settings->events],
                       &settings->enable_beat[settings->events]) != 2) exit(1);
            settings->events++;
        } else if (!strcmp(key, "boundaries")) {
            if (fscanf(file, "%d", &settings->boundaries) != 1) exit(1);
        } else {
            fprintf(stderr, "%s: unknown key %s\n", path, key);
            exit(1);
        }
    }
    fclose(file);
}

static FILE *open_output(const char *directory, const char *name)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s", directory, name);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        exit(1);
    }
    return file;
}

int main(int argc, char **argv)
{
    struct settings settings;
    struct nco nco = {0};
    struct decimator decimator;
    struct writer writer = {0};
    FILE *stimulus, *nco_file, *mixer_file, *decimated_file, *write_file, *symbol_file, *slot_file,
        *useful_file;
    int enabled = 0;
    int cfg_enable = 1;
    int synced = 0, mid_slot = 0, slot_seen = 0, first_block = 0, symbol = 0, countdown = 0;
    long slot_beat = 0;
    unsigned count;
    int event = 0;
    int symbols = 0;
    int theta_seen[7] = {0};
    int advances = 0;
    int boundaries = 0;

    if (argc != 3) {
        fprintf(stderr, "usage: %s CASE DIRECTORY\n", argv[0]);
        return 1;
    }
    read_settings(argv[1], &settings);
    random_state = settings.seed * 2654435761u + 1;
    decimator_reset(&decimator);

    stimulus = open_output(argv[2], "stimulus.txt");
    nco_file = open_output(argv[2], "nco.txt");
    mixer_file = open_output(argv[2], "mixer.txt");
    decimated_file = open_output(argv[2], "decimated.txt");
    write_file = open_output(argv[2], "writes.txt");
    symbol_file = open_output(argv[2], "symbols.txt");
    slot_file = open_output(argv[2], "slots.txt");
    useful_file = open_output(argv[2], "useful.txt");
    fprintf(stimulus, "%d %08" PRIx32 " %08" PRIx32 "\n", settings.grid, settings.mix_word,
            settings.sym_word);

    /* cycle of each beat, the first one at cycle 0 */
    long *beat_cycle = malloc(sizeof(long) * (size_t)settings.beats);
    long next_disable = -1;
    if (!beat_cycle) {
        return 1;
    }
    for (long beat_index = 0; beat_index < settings.beats; beat_index++) {
        int gap = settings.spacing[beat_index % settings.spacing_count];
        beat_cycle[beat_index] = beat_index ? beat_cycle[beat_index - 1] + gap : 0;
    }

    count = settings.first_count;
    for (long beat_index = 0; beat_index < settings.beats; beat_index++) {
        int gap = settings.spacing[beat_index % settings.spacing_count];
        int beat_sf = count == 0;
        int16_t sample[4];
        int16_t sine, cosine;
        int16_t mixed[4];
        int16_t out[4];

        /* cfg_enable is low from the idle cycles ahead of disable_beat to those ahead of enable_beat */
        if (event < settings.events && beat_index == settings.disable_beat[event]) {
            if (settings.enable_beat[event] - beat_index < 64) {
                fprintf(stderr, "%s: disable at beat %ld too short\n", argv[1], beat_index);
                return 1;
            }
            cfg_enable = 0;
            enabled = 0;
            writer.synced = 0;
            memset(theta_seen, 0, sizeof theta_seen);
        }
        if (event < settings.events && beat_index == settings.enable_beat[event]) {
            cfg_enable = 1;
            event++;
        }
        next_disable = event < settings.events ? beat_cycle[settings.disable_beat[event] - 1] + 1 : -1;

        /* noise and a tone per antenna; the burst is a clipped carrier at the mixing frequency */
        for (int a = 0; a < 2; a++) {
            double t = (double)beat_index;
            double angle = settings.tone_step[a] * t + a;
            double amplitude = settings.tone;
            if (beat_index >= settings.burst_start && beat_index < settings.burst_start + settings.burst_length) {
                angle = 2.0 * pi * ((double)settings.mix_word / 4294967296.0) * t + a;
                amplitude = 40000.0;
            }
            sample[2 * a] = clip(settings.noise * random_gauss() + amplitude * cos(angle));
            sample[2 * a + 1] = clip(settings.noise * random_gauss() + amplitude * sin(angle));
        }

        /* Steps along both ends of the 16-bit range, antenna 0 on I and antenna 1 on Q. The other
           component adds up to 3 LSB through the oscillator's sine of 101 at phase 0, so the mixer's
           rounding meets every value next to its limit and passes it on both sides. */
        if (beat_index >= settings.edge_start && beat_index < settings.edge_start + settings.edge_length) {
            long step = (beat_index - settings.edge_start) % 48;
            long level = (beat_index - settings.edge_start) / 48 % 16;
            int positive = (beat_index - settings.edge_start) / (48 * 16) % 2;
            int16_t edge = positive ? (int16_t)(32767 - step) : (int16_t)(-32768 + step);
            int16_t offset = (int16_t)((positive ? 64 : -64) * level);
            sample[0] = edge;
            sample[1] = offset;
            sample[2] = (int16_t)-offset;
            sample[3] = edge;
        }
        fprintf(stimulus, "%d %d %04x%04x%04x%04x %u %d\n", gap - 1, cfg_enable, (uint16_t)sample[3],
                (uint16_t)sample[2], (uint16_t)sample[1], (uint16_t)sample[0], count, beat_sf);

        /* the channel is enabled in a cycle after one with cfg_enable high */
        if (!enabled && cfg_enable) {
            enabled = 1;
            nco_start(&nco);
            decimator_start(&decimator, settings.grid);
            synced = 0;
            mid_slot = 0;
            slot_seen = 0;
            first_block = 0;
        }

        if (enabled) {
            unsigned block_mask = settings.grid ? 31u : 15u;
            int step_start = (count & block_mask) == 0;
            int block_start = ((count - decimator_block_offset(settings.grid)) & block_mask) == 0;
            int slot_first = settings.grid ? (beat_sf && !mid_slot) : (beat_sf || count == 15360);
            int useful = step_start && !slot_first && synced && symbol != 7 && countdown == 0;
            int guard;

            /* beats counted from the slot start, the last GUARD_BEATS of a 3.75 kHz slot are the guard */
            slot_beat = slot_first ? 0 : slot_beat + 1;
            guard = settings.grid && synced && slot_beat >= SLOT_BEATS_3K75 - GUARD_BEATS
                    && slot_beat < SLOT_BEATS_3K75;

            if (slot_first) {
                fprintf(slot_file, "%ld\n", beat_index);
            }
            if (useful) {
                fprintf(useful_file, "%ld %d\n", beat_index, symbol);
            }
            if (beat_sf && settings.grid) {
                mid_slot = !mid_slot;
            }
            if (slot_first) {
                synced = 1;
                slot_seen = 1;
            } else if (block_start) {
                first_block = slot_seen;
                slot_seen = 0;
            }
            if (step_start) {
                if (slot_first) {
                    symbol = 0;
                    countdown = settings.grid ? 7 : 9;
                } else if (useful) {
                    symbol++;
                    countdown = settings.grid ? 263 : 136;
                } else if (countdown) {
                    countdown--;
                }
            }

            nco_beat(&nco, settings.mix_word, settings.sym_word, useful, guard, &sine, &cosine);
            fprintf(nco_file, "%d %d\n", sine, cosine);
            mixer_apply(sample[0], sample[1], sine, cosine, &mixed[0], &mixed[1]);
            mixer_apply(sample[2], sample[3], sine, cosine, &mixed[2], &mixed[3]);
            fprintf(mixer_file, "%d %d %d %d\n", mixed[0], mixed[1], mixed[2], mixed[3]);

            if (decimator_beat(&decimator, mixed, count, out)) {
                int tag = first_block;
                fprintf(decimated_file, "%d %d %d %d %d\n", out[0], out[1], out[2], out[3], tag);

                /* capture writer, quiet once the write falls after the next disable */
                long write_cycle = beat_cycle[beat_index] + WRITE_LATENCY;
                if (next_disable >= 0 && next_disable >= write_cycle - 1 && next_disable <= write_cycle + 2) {
                    fprintf(stderr, "%s: disable at cycle %ld meets the write of beat %ld\n", argv[1],
                            next_disable, beat_index);
                    return 1;
                }
                if (next_disable < 0 || next_disable > write_cycle + 2) {
                    if (!writer.synced) {
                        if (tag) {
                            writer.synced = 1;
                            writer.writing = 0;
                            writer.skip = settings.grid ? 8 : 10;
                            writer.symbol = 0;
                            writer.position = 0;
                        }
                    } else if (!writer.writing && writer.skip) {
                        writer.skip--;
                    } else {
                        int size = settings.grid ? 256 : 128;
                        writer.writing = 1;
                        fprintf(write_file, "%d %04x%04x %04x%04x %ld\n", writer.half * 256 + writer.position,
                                (uint16_t)out[1], (uint16_t)out[0], (uint16_t)out[3], (uint16_t)out[2],
                                beat_index);
                        writer.position++;
                        if (writer.position == size) {
                            fprintf(symbol_file, "%d %d %u\n", writer.half, writer.symbol, nco.theta);
                            symbols++;
                            if (theta_seen[writer.symbol]) {
                                advances++;
                                boundaries += writer.symbol == 0;
                            }
                            theta_seen[writer.symbol] = 1;
                            writer.writing = 0;
                            writer.position = 0;
                            writer.half ^= 1;
                            if (writer.symbol == 6) {
                                writer.skip = settings.grid ? 80 : 10;
                                writer.symbol = 0;
                            } else {
                                writer.skip = settings.grid ? 8 : 9;
                                writer.symbol++;
                            }
                        }
                    }
                }
            }
        }

        count = count == 30719 ? 0 : count + 1;
    }

    /* tone of each antenna after the mixer, in radians per beat and at beat 0, for the alignment check */
    FILE *alignment_file = open_output(argv[2], "alignment.txt");
    if (settings.alignment) {
        double mix_step = 2.0 * pi * ((double)settings.mix_word / 4294967296.0);
        fprintf(alignment_file, "1 %d", settings.grid ? 32 : 16);
        for (int a = 0; a < 2; a++) {
            double step = settings.tone_step[a] - mix_step;
            fprintf(alignment_file, " %.17g %d", step - 2.0 * pi * floor(step / (2.0 * pi) + 0.5), a);
        }
        fprintf(alignment_file, " %.17g %.17g %d\n", settings.alignment_expected, settings.alignment_tolerance,
                symbols);
    } else {
        fprintf(alignment_file, "0\n");
    }
    fclose(alignment_file);

    /* symbols whose theta follows that of the same symbol one slot earlier */
    if (boundaries < settings.boundaries) {
        fprintf(stderr, "%s: %d slot boundaries crossed, %d required\n", argv[1], boundaries, settings.boundaries);
        return 1;
    }
    FILE *advance_file = open_output(argv[2], "advance.txt");
    fprintf(advance_file, "%d\n", advances);
    fclose(advance_file);

    fclose(stimulus);
    fclose(nco_file);
    fclose(mixer_file);
    fclose(decimated_file);
    fclose(write_file);
    fclose(symbol_file);
    fclose(slot_file);
    fclose(useful_file);
    free(beat_cycle);
    return 0;
}
