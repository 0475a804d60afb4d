#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "combiner.h"

#define BEAT_RATE   30.72e6
#define MAX_JOBS    8192
#define MAX_SETS    4

static const double pi = 3.14159265358979323846;

typedef struct {
    unsigned channel;
    unsigned grid;
    unsigned tones;
    int first_bin;
    unsigned slots;
    unsigned transmissions;
    double offset_hz;
    double phase_deg;
    double amplitude;
    double noise;
    uint32_t dmrs_ref;
    unsigned phase_shift;
    unsigned freq_shift;
    uint32_t seed;
} set_case_t;

typedef struct {
    combiner_job_t job;
    double time;
    int order;
    uint32_t *capture;        /* 2 x 256 words of the half, or NULL */
    const int8_t *data_sign;  /* QPSK signs of the job's tones, I then Q, or NULL */
} job_record_t;

typedef struct {
    uint64_t state;
} random_t;

static uint32_t random_next(random_t *r)
{
    r->state = r->state * 6364136223846793005ull + 1442695040888963407ull;
    return (uint32_t)(r->state >> 32);
}

static double random_uniform(random_t *r)
{
    return (random_next(r) + 0.5) / 4294967296.0;
}

static double random_gauss(random_t *r)
{
    return sqrt(-2.0 * log(random_uniform(r))) * cos(2.0 * pi * random_uniform(r));
}

static void random_seed(random_t *r, uint32_t seed)
{
    r->state = seed * 0x9e3779b97f4a7c15ull + 1;
    random_next(r);
}

static int16_t clip16(double value)
{
    double rounded = floor(value + 0.5);
    if (rounded > 32767)
        return 32767;
    if (rounded < -32768)
        return -32768;
    return (int16_t)rounded;
}

static uint32_t pack(int16_t in_phase, int16_t quadrature)
{
    return ((uint32_t)(uint16_t)quadrature << 16) | (uint16_t)in_phase;
}

static job_record_t jobs[MAX_JOBS];
static int job_count;

static job_record_t *new_job(double time)
{
    job_record_t *record;

    if (job_count >= MAX_JOBS) {
        fprintf(stderr, "too many jobs\n");
        exit(2);
    }
    record = &jobs[job_count];
    memset(record, 0, sizeof(*record));
    record->time = time;
    record->order = job_count;
    job_count++;
    return record;
}

/* first useful beat of a symbol, counted from the set's first slot */
static double useful_beat(unsigned grid, unsigned slot, unsigned symbol)
{
    if (grid)
        return slot * 61440.0 + 256 + 8448.0 * symbol;
    return slot * 15360.0 + 160 + 2192.0 * symbol;
}

static unsigned reverse_bits(unsigned value, unsigned bits)
{
    unsigned reversed = 0;
    unsigned b;

    for (b = 0; b < bits; b++)
        reversed = (reversed << 1) | ((value >> b) & 1);
    return reversed;
}

/* one symbol of both antennas through an exact DFT, written as the capture half */
static uint32_t *synthesize_symbol(const set_case_t *set, random_t *r, double beat, uint16_t theta,
                                   const double *value_i, const double *value_q)
{
    unsigned size = set->grid ? 256 : 128;
    unsigned decimation = set->grid ? 32 : 16;
    uint32_t *half = malloc(2 * 256 * sizeof(uint32_t));
    double *time_i = malloc(size * sizeof(double));
    double *time_q = malloc(size * sizeof(double));
    unsigned a;
    unsigned n;
    unsigned k;
    unsigned t;

    for (a = 0; a < 2; a++) {
        double channel_phase = 2.0 * pi * (set->phase_deg + 180.0 * a) / 360.0;
        for (n = 0; n < size; n++) {
            double seconds = (beat + (double)n * decimation) / BEAT_RATE;
            double common = channel_phase + 2.0 * pi * set->offset_hz * seconds
                          - 2.0 * pi * theta / 65536.0;
            double sum_i = 0;
            double sum_q = 0;
            for (t = 0; t < set->tones; t++) {
                unsigned bin = (unsigned)(set->first_bin + (int)t) & (size - 1);
                double angle = common + 2.0 * pi * bin * n / size;
                sum_i += value_i[t] * cos(angle) - value_q[t] * sin(angle);
                sum_q += value_i[t] * sin(angle) + value_q[t] * cos(angle);
            }
            time_i[n] = set->amplitude * sum_i;
            time_q[n] = set->amplitude * sum_q;
        }
        for (n = 0; n < 256; n++)
            half[a * 256 + n] = random_next(r);
        for (k = 0; k < size; k++) {
            double sum_i = 0;
            double sum_q = 0;
            for (n = 0; n < size; n++) {
                double angle = -2.0 * pi * (double)((k * n) % size) / size;
                sum_i += time_i[n] * cos(angle) - time_q[n] * sin(angle);
                sum_q += time_i[n] * sin(angle) + time_q[n] * cos(angle);
            }
            sum_i = sum_i / size + set->noise * random_gauss(r);
            sum_q = sum_q / size + set->noise * random_gauss(r);
            half[a * 256 + reverse_bits(k, set->grid ? 8 : 7)] =
                pack(clip16(sum_i), clip16(sum_q));
        }
    }
    free(time_i);
    free(time_q);
    return half;
}

static void add_rewrite(const set_case_t *set, unsigned slot, unsigned symbol, int distance,
                        int first, double time, int8_t *signs)
{
    unsigned dmrs_symbol = set->grid ? 4 : 3;
    unsigned data_symbol = symbol < dmrs_symbol ? symbol : symbol - 1;
    job_record_t *record = new_job(time);

    record->job.op = COMBINER_REWRITE;
    record->job.channel = set->channel;
    record->job.grid = set->grid;
    record->job.first_bin = set->first_bin;
    record->job.tones_m1 = set->tones - 1;
    record->job.entry = (slot * 6 + data_symbol) * set->tones;
    record->job.distance = distance;
    record->job.first = (unsigned)first;
    record->data_sign = &signs[(slot * 6 + data_symbol) * set->tones * 2];
}

/* the jobs of one repetition set in the order of the set control sequence */
static void generate_set(const set_case_t *set)
{
    unsigned dmrs_symbol = set->grid ? 4 : 3;
    unsigned size = set->grid ? 256 : 128;
    unsigned decimation = set->grid ? 32 : 16;
    double symbol_rate = set->grid ? 1875.0 : 7500.0;
    unsigned data_count = set->slots * 6 * set->tones;
    int8_t *signs = malloc(2 * data_count);
    double value_i[72];
    double value_q[72];
    unsigned captured = 0;
    random_t r;
    unsigned i;
    unsigned j;
    unsigned l;
    unsigned t;

    random_seed(&r, set->seed);
    for (i = 0; i < 2 * data_count; i++)
        signs[i] = (random_next(&r) & 1) ? 1 : -1;

    for (i = 0; i < set->transmissions; i++) {
        for (j = 0; j < set->slots; j++) {
            for (l = 0; l < 7; l++) {
                unsigned slot = i * set->slots + j;
                double beat = useful_beat(set->grid, slot, l);
                double time = beat + (double)size * decimation;
                double cycles = fmod(symbol_rate * beat / BEAT_RATE, 1.0);
                uint16_t theta = (uint16_t)floor(cycles * 65536.0);
                unsigned data_symbol = l < dmrs_symbol ? l : l - 1;
                const int8_t *sign = &signs[(j * 6 + data_symbol) * set->tones * 2];
                job_record_t *record;

                for (t = 0; t < set->tones; t++) {
                    if (l == dmrs_symbol) {
                        unsigned code = (set->dmrs_ref >> (2 * (t % 12))) & 3;
                        double angle = pi * (2.0 * code - 3.0) / 4.0;
                        value_i[t] = cos(angle);
                        value_q[t] = sin(angle);
                    } else {
                        value_i[t] = sign[2 * t] / sqrt(2.0);
                        value_q[t] = sign[2 * t + 1] / sqrt(2.0);
                    }
                }

                record = new_job(time);
                record->job.channel = set->channel;
                record->job.half = captured & 1;
                record->job.grid = set->grid;
                record->job.first_bin = set->first_bin;
                record->job.tones_m1 = set->tones - 1;
                record->job.theta = theta;
                record->capture = synthesize_symbol(set, &r, beat, theta, value_i, value_q);
                captured++;

                if (l == dmrs_symbol) {
                    unsigned s;
                    record->job.op = COMBINER_DMRS;
                    record->job.first = (i == 0 && j == 0);
                    if (i == 0 && j >= 1) {
                        int position = (int)(j * 7 + dmrs_symbol);
                        if (j == 1)
                            for (s = 0; s < dmrs_symbol; s++)
                                add_rewrite(set, 0, s, (int)s - position, 0, time, signs);
                        for (s = dmrs_symbol + 1; s < 7; s++)
                            add_rewrite(set, j - 1, s, (int)((j - 1) * 7 + s) - position, 0, time, signs);
                        for (s = 0; s < dmrs_symbol; s++)
                                add_rewrite(set, j, s, (int)s - (int)dmrs_symbol, 0, time, signs);
                    }
                } else {
                    record->job.entry = (j * 6 + data_symbol) * set->tones;
                    record->data_sign = sign;
                    if (i == 0) {
                        record->job.op = COMBINER_STORE;
                    } else {
                        record->job.op = COMBINER_ADD;
                        record->job.distance = l < dmrs_symbol ? (int)(7 - dmrs_symbol + l)
                                                               : (int)(l - dmrs_symbol);
                    }
                }

                if (i == 0 && j == set->slots - 1 && l == 6) {
                    unsigned s;
                    if (set->slots == 1)
                        for (s = 0; s < dmrs_symbol; s++)
                            add_rewrite(set, 0, s, (int)s - (int)dmrs_symbol, 1, time, signs);
                    for (s = dmrs_symbol + 1; s < 7; s++)
                        add_rewrite(set, j, s, (int)s - (int)dmrs_symbol, set->slots == 1, time, signs);
                }
            }
        }
    }
}

static int compare_jobs(const void *left, const void *right)
{
    const job_record_t *a = left;
    const job_record_t *b = right;

    if (a->time != b->time)
        return a->time < b->time ? -1 : 1;
    if (a->job.channel != b->job.channel)
        return a->job.channel < b->job.channel ? -1 : 1;
    return a->order - b->order;
}

static int parse_set(char **tokens, int count, set_case_t *set)
{
    int k;

    memset(set, 0, sizeof(*set));
    set->tones = 1;
    set->slots = 1;
    set->transmissions = 1;
    set->amplitude = 1000;
    set->phase_shift = 2;
    set->freq_shift = 4;
    for (k = 1; k + 1 < count; k += 2) {
        const char *key = tokens[k];
        const char *value = tokens[k + 1];
        if (!strcmp(key, "channel")) set->channel = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "grid")) set->grid = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "tones")) set->tones = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "first_bin")) set->first_bin = (int)strtol(value, NULL, 0);
        else if (!strcmp(key, "slots")) set->slots = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "transmissions")) set->transmissions = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "offset_hz")) set->offset_hz = strtod(value, NULL);
        else if (!strcmp(key, "phase_deg")) set->phase_deg = strtod(value, NULL);
        else if (!strcmp(key, "amplitude")) set->amplitude = strtod(value, NULL);
        else if (!strcmp(key, "noise")) set->noise = strtod(value, NULL);
        else if (!strcmp(key, "dmrs_ref")) set->dmrs_ref = (uint32_t)strtoul(value, NULL, 0);
        else if (!strcmp(key, "phase_shift")) set->phase_shift = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "freq_shift")) set->freq_shift = (unsigned)strtoul(value, NULL, 0);
        else if (!strcmp(key, "seed")) set->seed = (uint32_t)strtoul(value, NULL, 0);
        else {
            fprintf(stderr, "unknown key %s\n", key);
            return -1;
        }
    }
    if (set->tones < 1 || set->tones > 72 || set->slots < 1 || set->slots > 16
        || set->channel >= COMBINER_MAX_CHANNELS) {
        fprintf(stderr, "set out of range\n");
        return -1;
    }
    return 0;
}

static int split(char *line, char **tokens, int max)
{
    int count = 0;
    char *token = strtok(line, " \t\r\n");

    while (token && count < max) {
        if (token[0] == '#')
            break;
        tokens[count++] = token;
        token = strtok(NULL, " \t\r\n");
    }
    return count;
}

static void write_job(FILE *out, combiner_state_t *state, const job_record_t *record)
{
    static combiner_capture_t capture;
    combiner_request_t requests[COMBINER_MAX_REQUESTS];
    combiner_request_t reads[COMBINER_MAX_REQUESTS];
    const combiner_job_t *job = &record->job;
    int request_count;
    int read_count;
    int a;
    int k;

    if (record->capture) {
        for (a = 0; a < 2; a++) {
            unsigned macro = 2 * job->channel + (unsigned)a;
            fprintf(out, "M %u %u\n", macro, job->half * 256);
            for (k = 0; k < 256; k++) {
                capture[macro][job->half * 256 + (unsigned)k] = record->capture[a * 256 + k];
                fprintf(out, "%08x\n", record->capture[a * 256 + k]);
            }
        }
    }

    combiner_run_job(state, job, (const uint32_t (*)[512])capture, requests, &request_count,
                     reads, &read_count);

    fprintf(out, "J %u %u %u %u %u %u %u %u %u %u %d %d %d\n", job->op, job->channel, job->half,
            job->grid, (unsigned)job->first_bin & 0xff, job->tones_m1, job->entry, job->theta,
            (unsigned)job->distance & 0x1f, job->first, read_count, request_count,
            job->op == COMBINER_DMRS ? 2 : 0);
    for (k = 0; k < read_count; k++)
        fprintf(out, "R %u %u\n", reads[k].channel, reads[k].addr);
    for (k = 0; k < request_count; k++)
        fprintf(out, "W %u %u %u %016llx\n", requests[k].channel, requests[k].op, requests[k].addr,
                (unsigned long long)requests[k].data);
    if (job->op == COMBINER_DMRS) {
        for (a = 0; a < 2; a++) {
            const dmrs_loop_t *loop = &state->loop[job->channel][a];
            fprintf(out, "L %u %d %06x %06x %04x %04x\n", job->channel, a, loop->phase,
                    loop->frequency, loop->measured_previous, loop->measured_current);
        }
    }
}

static void write_config(FILE *out, combiner_state_t *state, unsigned channel, uint32_t dmrs_ref,
                         unsigned phase_shift, unsigned freq_shift)
{
    state->config[channel].dmrs_ref = dmrs_ref & 0xffffff;
    state->config[channel].phase_shift = phase_shift & 15;
    state->config[channel].freq_shift = freq_shift & 15;
    fprintf(out, "C %u %06x %u %u\n", channel, dmrs_ref & 0xffffff, phase_shift & 15, freq_shift & 15);
}

static void free_jobs(void)
{
    int k;

    for (k = 0; k < job_count; k++)
        free(jobs[k].capture);
    job_count = 0;
}

static uint32_t random_sample(random_t *r, unsigned kind)
{
    static const int16_t corners[4] = { -32768, 32767, -32767, 0 };

    switch (kind) {
    case 0:
        return random_next(r);
    case 1:
        return pack((int16_t)((int)(random_next(r) % 7) - 3), (int16_t)((int)(random_next(r) % 7) - 3));
    case 2:
        return 0;
    default:
        return pack(corners[random_next(r) & 3], corners[random_next(r) & 3]);
    }
}

static void random_run(FILE *out, combiner_state_t *state, unsigned count, uint32_t seed,
                       unsigned channels)
{
    random_t r;
    unsigned c;
    unsigned k;

    random_seed(&r, seed);
    for (c = 0; c < channels; c++) {
        write_config(out, state, c, random_next(&r), random_next(&r), random_next(&r));
        for (k = 0; k < COMBINER_ENTRIES; k++) {
            uint64_t value = ((uint64_t)random_sample(&r, random_next(&r) % 4) << 32)
                           | random_sample(&r, random_next(&r) % 4);
            state->entries[c][k] = value;
            fprintf(out, "E %u %u %016llx\n", c, k, (unsigned long long)value);
        }
    }

    for (k = 0; k < count; k++) {
        job_record_t record;
        uint32_t choice = random_next(&r) % 10;
        unsigned a;
        unsigned n;

        memset(&record, 0, sizeof(record));
        record.job.channel = random_next(&r) % channels;
        record.job.op = choice < 3 ? COMBINER_STORE : choice < 6 ? COMBINER_ADD
                      : choice < 8 ? COMBINER_DMRS : COMBINER_REWRITE;
        record.job.half = random_next(&r) & 1;
        record.job.grid = random_next(&r) & 1;
        record.job.first_bin = (int)(int8_t)(random_next(&r) & 0xff);
        record.job.tones_m1 = (random_next(&r) & 3) ? random_next(&r) % 72 : 71;
        record.job.entry = random_next(&r) % COMBINER_ENTRIES;
        record.job.theta = (uint16_t)random_next(&r);
        record.job.distance = (int)(random_next(&r) % 32) - 16;
        record.job.first = (random_next(&r) % 4) == 0;
        if (record.job.op != COMBINER_REWRITE) {
            record.capture = malloc(2 * 256 * sizeof(uint32_t));
            for (a = 0; a < 2; a++) {
                unsigned kind = random_next(&r) % 8;
                kind = kind < 4 ? 0 : kind - 4;
                for (n = 0; n < 256; n++)
                    record.capture[a * 256 + n] = random_sample(&r, kind);
            }
        }
        if (random_next(&r) % 10 == 0)
            write_config(out, state, record.job.channel, random_next(&r), random_next(&r),
                         random_next(&r));
        write_job(out, state, &record);
        free(record.capture);
    }
}

/* every combined RE of the set's data symbols in the quadrant of its QPSK symbol */
static void physics_check(const set_case_t *set, unsigned *passed, unsigned *failed)
{
    static combiner_capture_t capture;
    combiner_state_t state;
    combiner_request_t requests[COMBINER_MAX_REQUESTS];
    combiner_request_t reads[COMBINER_MAX_REQUESTS];
    double worst = 0;
    unsigned wrong = 0;
    unsigned checked = 0;
    int k;

    job_count = 0;
    generate_set(set);
    qsort(jobs, (size_t)job_count, sizeof(jobs[0]), compare_jobs);

    combiner_state_init(&state);
    state.config[set->channel].dmrs_ref = set->dmrs_ref;
    state.config[set->channel].phase_shift = set->phase_shift;
    state.config[set->channel].freq_shift = set->freq_shift;

    for (k = 0; k < job_count; k++) {
        const job_record_t *record = &jobs[k];
        const combiner_job_t *job = &record->job;
        int request_count;
        int read_count;
        int m;

        if (record->capture) {
            unsigned a;
            for (a = 0; a < 2; a++)
                memcpy(&capture[2 * job->channel + a][job->half * 256], &record->capture[a * 256],
                       256 * sizeof(uint32_t));
        }
        combiner_run_job(&state, job, (const uint32_t (*)[512])capture, requests, &request_count,
                         reads, &read_count);
        if (job->op != COMBINER_ADD && job->op != COMBINER_REWRITE)
            continue;
        for (m = 0; m < request_count; m++) {
            double in_phase = (int32_t)(uint32_t)requests[m].data;
            double quadrature = (int32_t)(uint32_t)(requests[m].data >> 32);
            double expected = atan2(record->data_sign[2 * m + 1], record->data_sign[2 * m]);
            double error = remainder(atan2(quadrature, in_phase) - expected, 2.0 * pi);
            checked++;
            if (fabs(error) > fabs(worst))
                worst = error;
            if (in_phase * record->data_sign[2 * m] <= 0 || quadrature * record->data_sign[2 * m + 1] <= 0)
                wrong++;
        }
    }
    printf("physics channel %u grid %u tones %u offset %.0f Hz loop %u %u: %u REs, %u outside"
           " their quadrant, worst phase error %.1f degrees\n", set->channel, set->grid, set->tones,
           set->offset_hz, set->phase_shift, set->freq_shift, checked, wrong, worst * 180.0 / pi);
    if (wrong == 0 && checked > 0)
        (*passed)++;
    else
        (*failed)++;
    free_jobs();
}

/* worst CORDIC error over a sweep of angles and magnitudes, against atan2 and
   the bound from the residual angle, the table rounding and the output rounding */
static void cordic_check(unsigned *passed, unsigned *failed)
{
    double residual = atan(ldexp(1.0, 1 - DMRS_CORDIC_ITERATIONS)) / (2.0 * pi) * 65536.0;
    double bound = residual + DMRS_CORDIC_ITERATIONS * ldexp(1.0, -21) * 65536.0 + 0.5;
    double worst = 0;
    unsigned k;
    unsigned b;

    for (b = 0; b <= 23; b++) {
        double magnitude = ldexp(1.0, (int)b) * 0.99;
        for (k = 0; k < 4096; k++) {
            double angle = 2.0 * pi * (k + 0.37) / 4096.0;
            int32_t x = (int32_t)floor(magnitude * cos(angle) + 0.5);
            int32_t y = (int32_t)floor(magnitude * sin(angle) + 0.5);
            double exact;
            double error;
            if (x > 8388607) x = 8388607;
            if (y > 8388607) y = 8388607;
            if (x == 0 && y == 0)
                continue;
            exact = atan2(y, x) / (2.0 * pi) * 65536.0;
            error = remainder(dmrs_cordic_angle(x, y) - exact, 65536.0);
            if (fabs(error) > worst)
                worst = fabs(error);
        }
    }
    printf("cordic worst error %.3f LSB, bound %.3f LSB\n", worst, bound);
    if (worst <= bound)
        (*passed)++;
    else
        (*failed)++;

    for (k = 0; k < DMRS_CORDIC_ITERATIONS; k++) {
        double exact = ldexp(atan(ldexp(1.0, -(int)k)) / (2.0 * pi), 20);
        if ((uint32_t)floor(exact + 0.5) == dmrs_arctangent[k])
            (*passed)++;
        else
            (*failed)++;
    }
}

int main(int argc, char **argv)
{
    FILE *cases;
    FILE *out = NULL;
    char line[1024];
    char *tokens[64];
    set_case_t sets[MAX_SETS];
    unsigned set_count = 0;
    unsigned passed = 0;
    unsigned failed = 0;
    int physics;
    combiner_state_t state;

    if (argc < 3 || (strcmp(argv[1], "vectors") && strcmp(argv[1], "physics"))) {
        fprintf(stderr, "usage: %s vectors CASES OUT | physics CASES\n", argv[0]);
        return 2;
    }
    physics = !strcmp(argv[1], "physics");
    cases = fopen(argv[2], "r");
    if (!cases) {
        perror(argv[2]);
        return 2;
    }
    if (!physics) {
        if (argc < 4) {
            fprintf(stderr, "missing output file\n");
            return 2;
        }
        out = fopen(argv[3], "w");
        if (!out) {
            perror(argv[3]);
            return 2;
        }
    }

    combiner_state_init(&state);
    while (fgets(line, sizeof(line), cases)) {
        int count = split(line, tokens, 64);
        if (count == 0)
            continue;
        if (!strcmp(tokens[0], "set")) {
            if (set_count >= MAX_SETS || parse_set(tokens, count, &sets[set_count]))
                return 2;
            set_count++;
        } else if (!strcmp(tokens[0], "sets") && !physics) {
            unsigned s;
            int k;
            job_count = 0;
            for (s = 0; s < set_count; s++) {
                write_config(out, &state, sets[s].channel, sets[s].dmrs_ref, sets[s].phase_shift,
                             sets[s].freq_shift);
                generate_set(&sets[s]);
            }
            qsort(jobs, (size_t)job_count, sizeof(jobs[0]), compare_jobs);
            for (k = 0; k < job_count; k++)
                write_job(out, &state, &jobs[k]);
            free_jobs();
            set_count = 0;
        } else if (!strcmp(tokens[0], "sets")) {
            set_count = 0;
        } else if (!strcmp(tokens[0], "random") && !physics) {
            if (count < 4)
                return 2;
            random_run(out, &state, (unsigned)strtoul(tokens[1], NULL, 0),
                       (uint32_t)strtoul(tokens[2], NULL, 0), (unsigned)strtoul(tokens[3], NULL, 0));
        } else if (!strcmp(tokens[0], "physics") && physics) {
            unsigned s;
            for (s = 0; s < set_count; s++)
                physics_check(&sets[s], &passed, &failed);
            set_count = 0;
        } else if (!strcmp(tokens[0], "physics")) {
            set_count = 0;
        } else if (strcmp(tokens[0], "random")) {
            fprintf(stderr, "unknown line %s\n", tokens[0]);
            return 2;
        }
    }
    fclose(cases);

    if (physics) {
        cordic_check(&passed, &failed);
        printf("%u passed, %u failed\n", passed, failed);
        return failed != 0;
    }
    fclose(out);
    return 0;
}
