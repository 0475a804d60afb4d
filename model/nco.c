#include "nco.h"

#include <math.h>

static const double pi = 3.14159265358979323846;

int16_t nco_sine(unsigned phase)
{
    static int16_t quarter[256];
    static int ready;

    if (!ready) {
        for (int i = 0; i < 256; i++) {
            quarter[i] = (int16_t)lround(32767.0 * sin(2.0 * pi * (i + 0.5) / 1024.0));
        }
        ready = 1;
    }

    phase &= 1023u;
    unsigned index = phase & 255u;
    if (phase & 256u) {
        index = 255u - index;
    }
    int16_t magnitude = quarter[index];
    return (phase & 512u) ? (int16_t)-magnitude : magnitude;
}

void nco_start(struct nco *nco)
{
    nco->mix_phase = 0;
    nco->sym_phase = 0;
}

void nco_beat(struct nco *nco, uint32_t mix_word, uint32_t sym_word, int useful_start, int guard,
              int16_t *sine, int16_t *cosine)
{
    unsigned phase = nco->mix_phase >> 22;

    *sine = nco_sine(phase);
    *cosine = nco_sine(phase + 256u);
    if (useful_start) {
        nco->theta = (uint16_t)(nco->sym_phase >> 16);
    }
    nco->mix_phase += mix_word;
    nco->sym_phase += guard ? NCO_GUARD_WORD : sym_word;
}
