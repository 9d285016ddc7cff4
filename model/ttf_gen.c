#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <inttypes.h>
#include <stdarg.h>
#include <stddef.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "ttf_model.h"
#include "ttf_tables.h"

#define GEV 32
#define MAX_CONFIGS 6
#define STREAM_CAPACITY 256
#define FRAME_CAPACITY 256
#define SET_CAPACITY 512
#define TRIES 2000

/* An update shifts 208 bits at 100 MHz, about 2,300 core cycles with the handshake, so updates are this far apart. */
#define CONFIG_SPACING 2816

static void fatal(const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    fprintf(stderr, "ttf_gen: ");
    vfprintf(stderr, format, arguments);
    fprintf(stderr, "\n");
    va_end(arguments);
    exit(1);
}

/* RANDOM NUMBERS */

static uint64_t random_state;

static void random_seed(uint64_t seed)
{
    random_state = (seed + 1) * UINT64_C(0x9e3779b97f4a7c15);
}

static uint64_t random_next(void)
{
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * UINT64_C(0x2545f4914f6cdd1d);
}

static int random_range(int low, int high)
{
    return low + (int)(random_next() % (uint64_t)(high - low + 1));
}

static int random_chance(int percent)
{
    return random_range(0, 99) < percent;
}

/* Falling 1/pT^2 spectrum */
static int random_pt(int low, int high)
{
    int bottom = (int)((UINT32_C(65536) * (uint32_t)low + (uint32_t)high - 1) / (uint32_t)high);
    int draw = random_range(bottom, 65536);
    return (int)(((uint64_t)low * 65536) / (uint64_t)draw);
}

/* TRACKS */

static int clamp(int value, int low, int high)
{
    return value < low ? low : (value > high ? high : value);
}

static uint64_t make_track(int pt, int phi, int eta, int z0, unsigned charge)
{
    return ttf_track_word((unsigned)clamp(pt, 1, 32767), (unsigned)phi & 0xfff, clamp(eta, -2048, 2047),
                          clamp(z0, -512, 511), charge, (unsigned)random_range(0, 15));
}

static uint64_t junk_word(void)
{
    return random_next();
}

struct track_set {
    unsigned count;
    uint64_t word[SET_CAPACITY];
};

static void set_add(struct track_set *set, uint64_t word)
{
    if (set->count >= SET_CAPACITY)
        fatal("track set overflow");
    set->word[set->count++] = word;
}

static void set_shuffle(struct track_set *set)
{
    for (unsigned k = set->count; k > 1; k--) {
        unsigned other = (unsigned)random_range(0, (int)k - 1);
        uint64_t word = set->word[k - 1];
        set->word[k - 1] = set->word[other];
        set->word[other] = word;
    }
}

/* Upstream truncation to 16 a sector */
static void set_truncate(struct track_set *set)
{
    unsigned count[TTF_SECTORS] = {0};
    unsigned kept = 0;

    for (unsigned k = 0; k < set->count; k++) {
        unsigned sector = ttf_track_sector(set->word[k]);
        if (count[sector] < TTF_SECTOR_DEPTH) {
            count[sector]++;
            set->word[kept++] = set->word[k];
        }
    }
    set->count = kept;
}

static void set_to_event(const struct track_set *set, struct ttf_event *event)
{
    ttf_event_clear(event);
    for (unsigned k = 0; k < set->count; k++)
        ttf_event_add(event, set->word[k], ttf_track_sector(set->word[k]) >= 4);
}

/* PHYSICS */

struct physics_shape {
    int taus_min;
    int taus_max;
    int jets_min;
    int jets_max;
    int background_min;
    int background_max;
};

static const struct physics_shape workload_shape = {1, 3, 0, 2, 20, 70};

/* The prongs spread by about 1.5 rad GeV over the lead pT, which puts m near the tau mass. */
static void make_tau(uint64_t word[3], int z_vertex, int lead_pt, int phi, int eta, int spread_max)
{
    int spread = clamp(31680 / lead_pt, 8, spread_max);
    int pt[3];
    unsigned odd = (unsigned)random_range(0, 2);
    unsigned sign = (unsigned)random_range(0, 1);

    pt[0] = lead_pt;
    pt[1] = lead_pt * random_range(30, 90) / 100;
    pt[2] = lead_pt * random_range(20, 60) / 100;
    for (unsigned k = 0; k < 3; k++) {
        unsigned charge = k == odd ? !sign : sign;
        int offset_phi = k ? random_range(-spread, spread) : 0;
        int offset_eta = k ? random_range(-spread, spread) : 0;

        word[k] = make_track(pt[k] < GEV ? GEV : pt[k], phi + offset_phi, eta + offset_eta,
                             z_vertex + random_range(-2, 2), charge);
    }
}

static void add_tau(struct track_set *set, int z_vertex, int lead_pt, int phi, int eta)
{
    uint64_t word[3];
    int spread = clamp(31680 / lead_pt, 8, 140);

    make_tau(word, z_vertex, lead_pt, phi, eta, 140);
    for (unsigned k = 0; k < 3; k++)
        set_add(set, word[k]);

    for (int extra = random_range(0, 2); extra > 0; extra--)
        set_add(set, make_track(random_pt(GEV, 4 * GEV), phi + random_range(-spread, spread),
                                eta + random_range(-spread, spread), z_vertex + random_range(-4, 4),
                                (unsigned)random_range(0, 1)));
}

/* Tau inside every window */
static void add_clean_tau(struct track_set *set, int z_vertex, int lead_pt, int phi, int eta, int spread_max)
{
    for (int tries = 0; tries < TRIES; tries++) {
        uint64_t word[3];
        struct ttf_vector sum = {0, 0, 0, 0};
        uint32_t m2;
        uint32_t pt2;

        make_tau(word, z_vertex, lead_pt, phi, eta, spread_max);
        for (unsigned k = 0; k < 3; k++) {
            struct ttf_vector vector;
            ttf_fourvec(word[k], &vector);
            sum.e += vector.e;
            sum.px += vector.px;
            sum.py += vector.py;
            sum.pz += vector.pz;
        }
        if (!ttf_mass(&sum, &m2, &pt2) && m2 >= 200 && m2 <= 2400 && pt2 >= 11 * 11 * 1024) {
            for (unsigned k = 0; k < 3; k++)
                set_add(set, word[k]);
            return;
        }
    }
    fatal("no clean tau at lead pT %d", lead_pt);
}

static void add_jet(struct track_set *set, int z_vertex, int tracks, int spread, int phi, int eta)
{
    for (int k = 0; k < tracks; k++)
        set_add(set, make_track(random_pt(GEV, 25 * GEV), phi + random_range(-spread, spread),
                                eta + random_range(-spread, spread), z_vertex + random_range(-3, 3),
                                (unsigned)random_range(0, 1)));
}

static void add_background(struct track_set *set, int z_vertex, int tracks, int pt_max)
{
    for (int k = 0; k < tracks; k++) {
        int z0 = random_chance(50) ? z_vertex + random_range(-30, 30) : random_range(-400, 400);
        set_add(set, make_track(random_pt(GEV * 3 / 2, pt_max), random_range(0, 4095), random_range(-1600, 1600),
                                z0, (unsigned)random_range(0, 1)));
    }
}

static void physics_event(struct track_set *set, const struct physics_shape *shape)
{
    int z_vertex = random_range(-150, 150);

    set->count = 0;
    for (int taus = random_range(shape->taus_min, shape->taus_max); taus > 0; taus--)
        add_tau(set, z_vertex, random_pt(15 * GEV, 100 * GEV), random_range(0, 4095), random_range(-1400, 1400));
    for (int jets = random_range(shape->jets_min, shape->jets_max); jets > 0; jets--)
        add_jet(set, z_vertex, random_range(4, 10), 150, random_range(0, 4095), random_range(-1400, 1400));
    add_background(set, z_vertex, random_range(shape->background_min, shape->background_max), 8 * GEV);
    set_truncate(set);
    set_shuffle(set);
}

/*
 * Every part of a configuration moves this event's list. The annulus probe changes the leading candidate's isolation
 * under every pair of windows. The soft tau is a seed only under the low thresholds. The second tau lies between the
 * small and the large overlap radii of the leading one.
 */
static void config_event(struct track_set *set)
{
    int z_vertex = random_range(-150, 150);
    int phi = random_range(0, 4095);
    int eta = random_range(-1200, 1200);
    int lead_pt = random_pt(24 * GEV, 60 * GEV);
    int side = random_chance(50) ? 1 : -1;

    set->count = 0;

    /* Leading tau and annulus probe */
    add_clean_tau(set, z_vertex, lead_pt, phi, eta, 140);
    set_add(set, make_track(random_range(GEV, 3 * GEV), phi - side * random_range(180, 200),
                            eta - side * random_range(180, 200), z_vertex + random_range(-2, 2),
                            (unsigned)random_range(0, 1)));

    /* Second and soft taus */
    add_clean_tau(set, z_vertex, lead_pt * random_range(50, 80) / 100, phi + side * random_range(90, 130),
                  eta + side * random_range(60, 110), 140);
    add_clean_tau(set, z_vertex, random_range(6 * GEV, 9 * GEV), phi + 2048 + random_range(-300, 300),
                  random_range(-1200, 1200), 60);

    add_background(set, z_vertex, random_range(20, 60), 2 * GEV + GEV * 9 / 10);
    set_truncate(set);
    set_shuffle(set);
}

/* CLUSTERS */

static int square_root(uint32_t value)
{
    uint32_t low = 0;
    uint32_t high = 65536;

    while (high - low > 1) {
        uint32_t middle = (low + high) / 2;
        if ((uint64_t)middle * middle <= value)
            low = middle;
        else
            high = middle;
    }
    return (int)low;
}

/* Offset with dphi^2 + deta^2 exactly r2, drawn from every such pair */
static void exact_offset(uint32_t r2, int *dphi, int *deta)
{
    int found = 0;

    for (int a = 0; (uint32_t)(a * a) <= r2; a++) {
        int b = square_root(r2 - (uint32_t)(a * a));

        if ((uint32_t)(b * b) != r2 - (uint32_t)(a * a))
            continue;
        found++;
        if (random_range(1, found) == 1) {
            *dphi = a;
            *deta = b;
        }
    }
    if (!found)
        fatal("%u is not a sum of two squares", r2);
    if (random_chance(50))
        *dphi = -*dphi;
    if (random_chance(50))
        *deta = -*deta;
}

/* Offset strictly between two radii squared */
static void ring_offset(uint32_t inner_r2, uint32_t outer_r2, int *dphi, int *deta)
{
    int outer = square_root(outer_r2);

    do {
        *dphi = random_range(-outer, outer);
        *deta = random_range(-outer, outer);
    } while ((uint32_t)(*dphi * *dphi + *deta * *deta) <= inner_r2
             || (uint32_t)(*dphi * *dphi + *deta * *deta) >= outer_r2);
}

static uint64_t offset_track(uint64_t seed, int pt, int dphi, int deta, int dz, unsigned charge)
{
    int eta = ttf_track_eta(seed) + deta;
    int z0 = ttf_track_z0(seed) + dz;

    if (eta < -2048 || eta > 2047 || z0 < -512 || z0 > 511)
        fatal("offset track out of range");
    return make_track(pt, (int)ttf_track_phi(seed) + dphi, eta, z0, charge);
}

static int random_dz(int dz_max)
{
    return random_chance(50) ? random_range(0, dz_max) : -random_range(0, dz_max);
}

/*
 * Tracks exactly on and one LSB outside the cone, the annulus and the z window of a seed. Any bit of a window
 * register that flips moves one of them across, and the isolation sum shows it.
 */
static void add_boundary_tracks(struct track_set *set, uint64_t seed, const struct ttf_config *config, int pt_min,
                                int pt_max)
{
    int dz_max = (int)config->dz_max;
    int sign = random_chance(50) ? 1 : -1;
    int dphi;
    int deta;

    exact_offset(config->cone_r2, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, random_dz(dz_max),
                              (unsigned)random_range(0, 1)));
    exact_offset(config->cone_r2 + 1, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, random_dz(dz_max),
                              (unsigned)random_range(0, 1)));
    exact_offset(config->annulus_r2, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, random_dz(dz_max),
                              (unsigned)random_range(0, 1)));
    exact_offset(config->annulus_r2 + 1, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, random_dz(dz_max),
                              (unsigned)random_range(0, 1)));

    ring_offset(config->cone_r2, config->annulus_r2, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, sign * dz_max,
                              (unsigned)random_range(0, 1)));
    ring_offset(config->cone_r2, config->annulus_r2, &dphi, &deta);
    set_add(set, offset_track(seed, random_range(pt_min, pt_max), dphi, deta, -sign * (dz_max + 1),
                              (unsigned)random_range(0, 1)));
}

/* Uniform in the disk of radius squared r2 */
static void disk_offset(uint32_t r2, int *dphi, int *deta)
{
    int radius = square_root(r2);

    do {
        *dphi = random_range(-radius, radius);
        *deta = random_range(-radius, radius);
    } while ((uint32_t)(*dphi * *dphi + *deta * *deta) > r2);
}

enum { CLUSTERS_MAX = 12, CLUSTER_TRACKS_MAX = 16 };

/*
 * Up to twelve seeds, each with nine or more cone tracks of about equal pT, so that the best triplet can sit in any
 * pair of slots and the lists depend on slots 7 and 8. Seeds are spread round phi, so most ranks keep a candidate.
 */
static void cluster_event(struct track_set *set, const struct ttf_config *config, int edge_seeds)
{
    uint64_t seed[CLUSTERS_MAX];
    uint64_t cone[CLUSTERS_MAX][CLUSTER_TRACKS_MAX];
    int cone_count[CLUSTERS_MAX];
    int z_vertex = random_range(-150, 150);
    int clusters = random_range(7, CLUSTERS_MAX);
    int base = random_range(0, 4095);
    int pt_soft = (int)config->seed_pt_min - 1;
    int rounds = 0;

    set->count = 0;

    /* Seeds, the first two exactly on or one LSB outside the overlap radius */
    for (int k = 0; k < clusters; k++) {
        int phi = base + k * 4096 / clusters + random_range(-25, 25);
        int eta = random_range(-1300, 1300);
        int pt = random_pt(10 * GEV, 80 * GEV);

        if (k == 1) {
            int dphi;
            int deta;

            exact_offset(config->overlap_r2 + (uint32_t)random_range(0, 1), &dphi, &deta);
            phi = (int)ttf_track_phi(seed[0]) + dphi;
            eta = ttf_track_eta(seed[0]) + deta;
        }

        /* A seed right at the threshold */
        if (k == 2 && random_chance(40))
            pt = (int)config->seed_pt_min;
        seed[k] = make_track(pt, phi, eta, z_vertex + random_range(-2, 2), (unsigned)random_range(0, 1));
        set_add(set, seed[k]);
    }

    /* Cone tracks, a few of them hard prongs that are seeds of their own */
    for (int k = 0; k < clusters; k++) {
        cone_count[k] = TTF_NEIGHBOURS_MAX + (clusters <= 9 ? random_range(0, 3) : random_range(0, 1));
        for (int t = 0; t < cone_count[k]; t++) {
            int pt = t < 2 && random_chance(20) ? (int)ttf_track_pt(seed[k]) * random_range(30, 90) / 100
                                                : random_range(GEV, pt_soft);
            int dphi;
            int deta;

            disk_offset(config->cone_r2 - 300, &dphi, &deta);
            cone[k][t] = offset_track(seed[k], pt, dphi, deta, random_dz((int)config->dz_max - 2),
                                      (unsigned)random_range(0, 1));
        }
        if (cone_count[k] > rounds)
            rounds = cone_count[k];
    }

    /* Round robin, so that truncation takes from every cluster alike */
    for (int t = 0; t < rounds; t++) {
        for (int k = 0; k < clusters; k++) {
            if (t < cone_count[k])
                set_add(set, cone[k][t]);
        }

        /* Window edges round a few seeds */
        if (t == TTF_NEIGHBOURS_MAX - 1) {
            for (int b = edge_seeds > 0 ? edge_seeds : (clusters <= 10 ? random_range(2, 4) : 1); b > 0; b--)
                add_boundary_tracks(set, seed[random_range(0, clusters - 1)], config, GEV / 2, pt_soft);
        }
    }

    /* Pile-up inside the cone radius */
    for (int k = 0; k < clusters; k++) {
        int dphi;
        int deta;

        if (clusters > 10 || !random_chance(30))
            continue;
        disk_offset(config->cone_r2, &dphi, &deta);
        set_add(set, offset_track(seed[k], random_range(GEV, pt_soft), dphi, deta,
                                  (random_chance(50) ? 1 : -1) * random_range((int)config->dz_max + 1,
                                                                              (int)config->dz_max + 30),
                                  (unsigned)random_range(0, 1)));
    }

    /* Lone seeds and soft background */
    for (int k = random_range(0, 2); k > 0; k--)
        set_add(set, make_track(random_pt((int)config->seed_pt_min, 30 * GEV), random_range(0, 4095),
                                random_range(-1600, 1600), z_vertex + random_range(-30, 30),
                                (unsigned)random_range(0, 1)));
    for (int k = random_range(0, 10); k > 0; k--)
        set_add(set, make_track(random_range(GEV, pt_soft), random_range(0, 4095), random_range(-1600, 1600),
                                random_range(-400, 400), (unsigned)random_range(0, 1)));
    set_truncate(set);
    set_shuffle(set);
}

/* FRAME PLANS */

struct stream_plan {
    unsigned count;
    uint64_t word[STREAM_CAPACITY];
    int cycle[STREAM_CAPACITY];     /* -1 for a random free cycle */
};

struct frame_plan {
    unsigned length;
    int a_last;
    int b_last;
    struct stream_plan stream[2];
};

static void plan_start(struct frame_plan *plan, unsigned length)
{
    memset(plan, 0, sizeof *plan);
    plan->length = length;
    plan->a_last = 1;
    plan->b_last = 1;
}

static void plan_put(struct frame_plan *plan, unsigned stream, uint64_t word, int cycle)
{
    struct stream_plan *entries = &plan->stream[stream];

    if (entries->count >= STREAM_CAPACITY)
        fatal("stream plan overflow");
    entries->word[entries->count] = word;
    entries->cycle[entries->count] = cycle;
    entries->count++;
}

static void plan_add(struct frame_plan *plan, uint64_t word)
{
    plan_put(plan, ttf_track_sector(word) >= 4, word, -1);
}

static void plan_add_set(struct frame_plan *plan, const struct track_set *set)
{
    for (unsigned k = 0; k < set->count; k++)
        plan_add(plan, set->word[k]);
}

static void plan_cycles(const struct frame_plan *plan, struct ttf_cycle *cycles, int junk)
{
    if (plan->length == 0 || plan->length > FRAME_CAPACITY)
        fatal("frame length %u", plan->length);

    for (unsigned n = 0; n < plan->length; n++) {
        memset(&cycles[n], 0, sizeof cycles[n]);
        if (junk) {
            cycles[n].a_data = junk_word();
            cycles[n].b_data = junk_word();
        }
    }

    for (unsigned stream = 0; stream < 2; stream++) {
        const struct stream_plan *entries = &plan->stream[stream];
        uint8_t used[FRAME_CAPACITY] = {0};
        unsigned free_cycles = 0;
        unsigned needed = 0;
        unsigned next = 0;
        unsigned chosen[FRAME_CAPACITY];
        unsigned chosen_count = 0;

        for (unsigned k = 0; k < entries->count; k++) {
            if (entries->cycle[k] < 0) {
                needed++;
                continue;
            }
            if ((unsigned)entries->cycle[k] >= plan->length || used[entries->cycle[k]])
                fatal("track placed twice in cycle %d", entries->cycle[k]);
            used[entries->cycle[k]] = 1;
        }
        for (unsigned n = 0; n < plan->length; n++)
            free_cycles += !used[n];
        if (needed > free_cycles)
            fatal("%u tracks for %u free cycles", needed, free_cycles);

        /* Ordered selection sampling */
        for (unsigned n = 0, remaining = free_cycles; n < plan->length && chosen_count < needed; n++) {
            if (used[n])
                continue;
            if ((unsigned)random_range(0, (int)remaining - 1) < needed - chosen_count)
                chosen[chosen_count++] = n;
            remaining--;
        }

        for (unsigned k = 0; k < entries->count; k++) {
            unsigned n = entries->cycle[k] < 0 ? chosen[next++] : (unsigned)entries->cycle[k];
            if (stream == 0) {
                cycles[n].a_valid = 1;
                cycles[n].a_data = entries->word[k];
            } else {
                cycles[n].b_valid = 1;
                cycles[n].b_data = entries->word[k];
            }
        }
    }

    cycles[plan->length - 1].a_last = plan->a_last;
    cycles[plan->length - 1].b_last = plan->b_last;
}

/* STIMULUS */

struct recorded_frame {
    unsigned flags;
    uint32_t cycle;
    struct ttf_event event;
};

struct stimulus {
    const char *name;
    int junk;
    struct ttf_cycle *cycle;
    size_t cycles;
    size_t cycle_capacity;
    struct recorded_frame *frame;
    size_t frames;
    size_t frame_capacity;
    struct ttf_input input;
    struct ttf_config config[MAX_CONFIGS];
    uint32_t apply_cycle[MAX_CONFIGS];
    unsigned configs;
};

static void stimulus_start(struct stimulus *stimulus, const char *name, int junk)
{
    memset(stimulus, 0, sizeof *stimulus);
    stimulus->name = name;
    stimulus->junk = junk;
    ttf_input_reset(&stimulus->input);
}

static void stimulus_free(struct stimulus *stimulus)
{
    free(stimulus->cycle);
    free(stimulus->frame);
}

static void stimulus_config(struct stimulus *stimulus, const struct ttf_config *config, uint32_t apply_cycle)
{
    if (stimulus->configs >= MAX_CONFIGS)
        fatal("too many configurations");
    stimulus->config[stimulus->configs] = *config;
    stimulus->apply_cycle[stimulus->configs] = apply_cycle;
    stimulus->configs++;
}

static void append_cycles(struct stimulus *stimulus, const struct ttf_cycle *cycles, unsigned count)
{
    struct ttf_frame frame;

    for (unsigned n = 0; n < count; n++) {
        if (stimulus->cycles == stimulus->cycle_capacity) {
            stimulus->cycle_capacity = stimulus->cycle_capacity ? 2 * stimulus->cycle_capacity : 4096;
            stimulus->cycle = realloc(stimulus->cycle, stimulus->cycle_capacity * sizeof stimulus->cycle[0]);
            if (!stimulus->cycle)
                fatal("out of memory");
        }
        stimulus->cycle[stimulus->cycles++] = cycles[n];

        if (!ttf_input_step(&stimulus->input, &cycles[n], &frame))
            continue;
        if (stimulus->frames == stimulus->frame_capacity) {
            stimulus->frame_capacity = stimulus->frame_capacity ? 2 * stimulus->frame_capacity : 256;
            stimulus->frame = realloc(stimulus->frame, stimulus->frame_capacity * sizeof stimulus->frame[0]);
            if (!stimulus->frame)
                fatal("out of memory");
        }
        stimulus->frame[stimulus->frames].flags = frame.flags;
        stimulus->frame[stimulus->frames].cycle = (uint32_t)frame.cycle;
        stimulus->frame[stimulus->frames].event = frame.event;
        stimulus->frames++;
    }
}

/* Dry run on a copied input */
static void preview(const struct stimulus *stimulus, const struct ttf_cycle *cycles, unsigned count,
                    struct ttf_frame *frame)
{
    struct ttf_input input = stimulus->input;
    int closed = 0;

    for (unsigned n = 0; n < count; n++)
        closed = ttf_input_step(&input, &cycles[n], frame);
    if (!closed)
        fatal("plan does not end with a last");
}

static void add_frame(struct stimulus *stimulus, const struct frame_plan *plan)
{
    struct ttf_cycle cycles[FRAME_CAPACITY];

    plan_cycles(plan, cycles, stimulus->junk);
    append_cycles(stimulus, cycles, plan->length);
}

static void add_physics_frame(struct stimulus *stimulus, const struct physics_shape *shape, unsigned length)
{
    struct track_set set;
    struct frame_plan plan;

    physics_event(&set, shape);
    plan_start(&plan, length);
    plan_add_set(&plan, &set);
    add_frame(stimulus, &plan);
}

static void expect_flags(const struct stimulus *stimulus, unsigned flags)
{
    unsigned got = stimulus->frame[stimulus->frames - 1].flags;

    if (got != flags)
        fatal("%s: frame %zu has flags %u, expected %u", stimulus->name, stimulus->frames - 1, got, flags);
}

/* LISTS */

static int same_list(const struct ttf_event_result *a, const struct ttf_event_result *b)
{
    return memcmp(a->list, b->list, sizeof a->list) == 0;
}

/* Mixture of two configurations */
static struct ttf_config mixed_config(const struct ttf_config *a, const struct ttf_config *b, unsigned mask)
{
    struct ttf_config config = *a;

    if (mask & 1)
        config.seed_pt_min = b->seed_pt_min;
    if (mask & 2) {
        config.cone_r2 = b->cone_r2;
        config.annulus_r2 = b->annulus_r2;
        config.dz_max = b->dz_max;
        config.m2_min = b->m2_min;
        config.m2_max = b->m2_max;
        config.pt2_min = b->pt2_min;
        config.pt2_max = b->pt2_max;
    }
    if (mask & 4)
        config.overlap_r2 = b->overlap_r2;
    if (mask & 8)
        config.seed_quality_cut = b->seed_quality_cut;
    return config;
}

/* Configurations give distinct lists, and one with the quality cut gives another list without it */
static int lists_distinguish(const struct ttf_event *event, const struct ttf_config *configs, unsigned count,
                             int mixtures)
{
    for (int depth = TTF_CONE_DEPTH_MIN; depth <= TTF_CONE_DEPTH_MAX; depth++) {
        struct ttf_event_result result[MAX_CONFIGS];

        for (unsigned c = 0; c < count; c++) {
            ttf_event_list(event, &configs[c], depth, &result[c]);
            if (result[c].kept == 0)
                return 0;
            for (unsigned other = 0; other < c; other++) {
                if (same_list(&result[c], &result[other]))
                    return 0;
            }
            if (configs[c].seed_quality_cut) {
                struct ttf_config uncut = configs[c];
                struct ttf_event_result plain;

                uncut.seed_quality_cut = 0;
                ttf_event_list(event, &uncut, depth, &plain);
                if (same_list(&plain, &result[c]))
                    return 0;
            }
        }

        if (!mixtures)
            continue;
        for (unsigned c = 0; c + 1 < count; c++) {
            unsigned masks = configs[c].seed_quality_cut != configs[c + 1].seed_quality_cut ? 15 : 7;

            for (unsigned mask = 1; mask < masks; mask++) {
                struct ttf_config config = mixed_config(&configs[c], &configs[c + 1], mask);
                struct ttf_event_result mixed;

                ttf_event_list(event, &config, depth, &mixed);
                if (same_list(&mixed, &result[c]) || same_list(&mixed, &result[c + 1]))
                    return 0;
            }
        }
    }
    return 1;
}

/* Every configuration gives its own list, empty or not */
static int lists_differ(const struct ttf_event *event, const struct ttf_config *configs, unsigned count)
{
    for (int depth = TTF_CONE_DEPTH_MIN; depth <= TTF_CONE_DEPTH_MAX; depth++) {
        struct ttf_event_result result[MAX_CONFIGS];

        for (unsigned c = 0; c < count; c++) {
            ttf_event_list(event, &configs[c], depth, &result[c]);
            for (unsigned other = 0; other < c; other++) {
                if (same_list(&result[c], &result[other]))
                    return 0;
            }
        }
    }
    return 1;
}

static uint64_t with_quality(uint64_t word, int quality)
{
    return (word & ~(UINT64_C(0xf) << 50)) | (uint64_t)quality << 50;
}

/*
 * The leading track has quality 0 to 7 and arrives in the frame's last cycle, and every other track of 2 GeV or more,
 * above every seed threshold here, has quality 8 to 15. The quality cut then takes that one seed away, so a sorter
 * that reads another copy's cut bit at any point of the frame changes the list.
 */
static void cut_event(struct track_set *set, struct frame_plan *plan)
{
    unsigned lead = 0;
    uint64_t word;

    config_event(set);
    for (unsigned k = 0; k < set->count; k++) {
        if (ttf_track_pt(set->word[k]) > ttf_track_pt(set->word[lead]))
            lead = k;
        if (ttf_track_pt(set->word[k]) >= 2 * GEV)
            set->word[k] = with_quality(set->word[k], random_range(8, 15));
    }
    word = with_quality(set->word[lead], random_range(0, 7));
    set->word[lead] = set->word[--set->count];
    plan_put(plan, ttf_track_sector(word) >= 4, word, (int)plan->length - 1);
}

static void add_distinguishing_frame(struct stimulus *stimulus, int mixtures, int quality_cut, unsigned *tries_total)
{
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct frame_plan plan;
    struct track_set set;
    struct ttf_frame frame;

    for (unsigned tries = 1; tries <= TRIES; tries++) {
        plan_start(&plan, TTF_EVENT_PERIOD);
        if (quality_cut)
            cut_event(&set, &plan);
        else
            config_event(&set);
        plan_add_set(&plan, &set);
        plan_cycles(&plan, cycles, stimulus->junk);
        preview(stimulus, cycles, plan.length, &frame);
        if (frame.flags != TTF_FRAME_GOOD)
            fatal("%s: planned frame is not good", stimulus->name);
        if (lists_distinguish(&frame.event, stimulus->config, stimulus->configs, mixtures)) {
            append_cycles(stimulus, cycles, plan.length);
            *tries_total += tries;
            return;
        }
    }
    fatal("%s: no event tells the configurations apart after %d tries", stimulus->name, TRIES);
}

/* OUTPUT */

static FILE *open_file(const char *directory, const char *name)
{
    char path[2048];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s", directory, name);
    file = fopen(path, "w");
    if (!file)
        fatal("cannot write %s: %s", path, strerror(errno));
    return file;
}

static void close_file(FILE *file)
{
    if (ferror(file) || fclose(file) != 0)
        fatal("write error: %s", strerror(errno));
}

static void make_directory(const char *path)
{
    if (mkdir(path, 0755) != 0 && errno != EEXIST)
        fatal("cannot create %s: %s", path, strerror(errno));
}

/* Hex, most significant first */
static void write_hex(FILE *file, const uint32_t *words, unsigned digits)
{
    for (unsigned d = digits; d > 0; d--) {
        unsigned bit = 4 * (d - 1);
        fputc("0123456789abcdef"[(words[bit / 32] >> (bit % 32)) & 0xf], file);
    }
    fputc('\n', file);
}

static void put_bits(uint32_t *words, unsigned lsb, unsigned width, uint64_t value)
{
    for (unsigned b = 0; b < width; b++) {
        unsigned bit = lsb + b;
        if ((value >> b) & 1)
            words[bit / 32] |= UINT32_C(1) << (bit % 32);
    }
}

static long file_size(const char *directory, const char *name)
{
    char path[2048];
    struct stat info;

    snprintf(path, sizeof path, "%s/%s", directory, name);
    if (stat(path, &info) != 0)
        fatal("cannot stat %s", path);
    return (long)info.st_size;
}

struct case_stats {
    unsigned good;
    unsigned bad;
    unsigned resync;
    unsigned found[MAX_CONFIGS];
    unsigned kept[MAX_CONFIGS];
    long bytes;
};

/* An update takes effect about this long after the bench starts shifting it, and frames close to it are left out */
#define CONFIG_SETTLE_EARLY 2000
#define CONFIG_SETTLE_LATE 2900

static int frame_config(const struct stimulus *stimulus, uint32_t cycle)
{
    int config = 0;

    for (unsigned c = 1; c < stimulus->configs; c++) {
        if (cycle >= stimulus->apply_cycle[c] + CONFIG_SETTLE_LATE)
            config = (int)c;
        else if (cycle >= stimulus->apply_cycle[c] + CONFIG_SETTLE_EARLY)
            return -1;
    }
    return config;
}

/* Lists at two depths, and the slots that the kept candidates use in each tile and bank */
static void report_depth(const struct stimulus *stimulus, int depth)
{
    uint32_t i_seen[TTF_SEEDS][2];
    uint32_t j_seen[TTF_SEEDS][2];
    uint32_t i_all = 0;
    uint32_t j_all = 0;
    unsigned good = 0;
    unsigned differ = 0;
    unsigned seeds = 0;
    unsigned full = 0;
    unsigned late = 0;
    unsigned covered = 0;

    memset(i_seen, 0, sizeof i_seen);
    memset(j_seen, 0, sizeof j_seen);
    for (unsigned n = 0; n + 2 < (unsigned)depth; n++)
        i_all |= UINT32_C(1) << n;
    for (unsigned n = 1; n + 1 < (unsigned)depth; n++)
        j_all |= UINT32_C(1) << n;

    for (size_t e = 0; e < stimulus->frames; e++) {
        const struct recorded_frame *frame = &stimulus->frame[e];
        const struct ttf_config *config;
        struct ttf_event_result shallow;
        struct ttf_event_result deep;
        struct ttf_replay replay;
        unsigned bank = good % 2;

        if (!(frame->flags & TTF_FRAME_GOOD))
            continue;
        good++;
        if (frame_config(stimulus, frame->cycle) < 0)
            continue;
        config = &stimulus->config[frame_config(stimulus, frame->cycle)];
        ttf_event_list(&frame->event, config, 8, &shallow);
        ttf_event_list(&frame->event, config, 10, &deep);
        differ += !same_list(&shallow, &deep);

        ttf_replay_event(&frame->event, &replay);
        ttf_event_list(&frame->event, config, depth, &deep);
        for (unsigned k = 0; k < TTF_SEEDS; k++) {
            struct ttf_tile_trace trace;
            uint64_t word = deep.list[k];

            if (!deep.seed[k].valid)
                continue;
            seeds++;
            ttf_tile(&deep.seed[k], &replay, config, depth, &trace);
            full += trace.cone_tracks >= TTF_NEIGHBOURS_MAX;
            if (word == TTF_NULL_WORD)
                continue;
            i_seen[k][bank] |= UINT32_C(1) << ((word >> 54) & 0xf);
            j_seen[k][bank] |= UINT32_C(1) << ((word >> 58) & 0xf);
            late += ((word >> 58) & 0xf) >= 7;
        }
    }
    for (unsigned k = 0; k < TTF_SEEDS; k++)
        covered += (i_seen[k][0] & i_seen[k][1] & i_all) == i_all && (j_seen[k][0] & j_seen[k][1] & j_all) == j_all;

    printf("%-9s   lists differ between depth 8 and 10 in %u of %u good events; %u of %u seeds have 9 or more "
           "cone tracks; %u kept candidates use slot 7 or 8; %u tiles see every i and j in both banks\n", "",
           differ, good, full, seeds, late, covered);
}

/* Bits of the seed threshold and the overlap radius that change some list when flipped */
static void report_event_fields(const struct stimulus *stimulus, int depth)
{
    uint32_t threshold_shown = 0;
    uint32_t overlap_shown = 0;

    for (size_t e = 0; e < stimulus->frames; e++) {
        const struct recorded_frame *frame = &stimulus->frame[e];
        struct ttf_event_result result;

        if (!(frame->flags & TTF_FRAME_GOOD))
            continue;
        ttf_event_list(&frame->event, &stimulus->config[0], depth, &result);
        for (unsigned b = 0; b < 18; b++) {
            struct ttf_config flipped = stimulus->config[0];
            struct ttf_event_result other;

            if (b < 15 && !((threshold_shown >> b) & 1)) {
                flipped.seed_pt_min ^= UINT32_C(1) << b;
                ttf_event_list(&frame->event, &flipped, depth, &other);
                if (!same_list(&result, &other))
                    threshold_shown |= UINT32_C(1) << b;
                flipped = stimulus->config[0];
            }
            if (!((overlap_shown >> b) & 1)) {
                flipped.overlap_r2 ^= UINT32_C(1) << b;
                ttf_event_list(&frame->event, &flipped, depth, &other);
                if (!same_list(&result, &other))
                    overlap_shown |= UINT32_C(1) << b;
            }
        }
    }
    printf("%-9s   seed_pt_min bits shown %04x of 7fff, overlap_r2 bits shown %05x of 3ffff\n", "", threshold_shown,
           overlap_shown);
}

/* Window fields of the tile, as its configuration registers hold them */
static const struct {
    size_t offset;
    unsigned width;
} window_bits[] = {
    {offsetof(struct ttf_config, cone_r2), 18},
    {offsetof(struct ttf_config, annulus_r2), 18},
    {offsetof(struct ttf_config, dz_max), 10},
    {offsetof(struct ttf_config, m2_min), 32},
    {offsetof(struct ttf_config, m2_max), 32},
    {offsetof(struct ttf_config, pt2_min), 32},
    {offsetof(struct ttf_config, pt2_max), 32},
};

enum { WINDOW_BIT_FIELDS = sizeof window_bits / sizeof window_bits[0] };

/* A bit stuck at 0 shows under a configuration that has it set, and one stuck at 1 under one that has it clear */
static uint32_t stuck_shown[2][TTF_SEEDS][WINDOW_BIT_FIELDS];

static uint32_t field_value(const struct ttf_config *config, unsigned field)
{
    return *(const uint32_t *)((const char *)config + window_bits[field].offset);
}

/* Window bits that some list entry shows, in every tile, under each configuration */
static void report_windows(const struct stimulus *stimulus, int depth)
{
    for (unsigned c = 0; c < stimulus->configs; c++) {
        const struct ttf_config *config = &stimulus->config[c];
        uint32_t shown[TTF_SEEDS][WINDOW_BIT_FIELDS];
        unsigned total = 0;
        unsigned count = 0;

        memset(shown, 0, sizeof shown);
        for (size_t e = 0; e < stimulus->frames; e++) {
            const struct recorded_frame *frame = &stimulus->frame[e];
            struct ttf_event_result result;
            struct ttf_replay replay;

            if (!(frame->flags & TTF_FRAME_GOOD) || frame_config(stimulus, frame->cycle) != (int)c)
                continue;
            ttf_event_list(&frame->event, config, depth, &result);
            ttf_replay_event(&frame->event, &replay);
            for (unsigned k = 0; k < TTF_SEEDS; k++) {
                int hidden = 0;

                /* A change is seen unless a kept seed of lower rank is near */
                for (unsigned j = 0; j < k; j++)
                    hidden |= result.list[j] != TTF_NULL_WORD
                        && ttf_delta_r2(result.seed[k].track, result.seed[j].track) <= config->overlap_r2;
                if (!result.seed[k].valid || hidden)
                    continue;
                for (unsigned f = 0; f < WINDOW_BIT_FIELDS; f++) {
                    for (unsigned b = 0; b < window_bits[f].width; b++) {
                        struct ttf_config flipped = *config;

                        if ((shown[k][f] >> b) & 1)
                            continue;
                        *(uint32_t *)((char *)&flipped + window_bits[f].offset) ^= UINT32_C(1) << b;
                        if (ttf_tile(&result.seed[k], &replay, &flipped, depth, 0) != result.candidate[k])
                            shown[k][f] |= UINT32_C(1) << b;
                    }
                }
            }
        }

        for (unsigned k = 0; k < TTF_SEEDS; k++) {
            for (unsigned f = 0; f < WINDOW_BIT_FIELDS; f++) {
                uint32_t value = field_value(config, f);

                stuck_shown[0][k][f] |= shown[k][f] & value;
                stuck_shown[1][k][f] |= shown[k][f] & ~value;
                for (unsigned b = 0; b < window_bits[f].width; b++) {
                    total++;
                    count += (shown[k][f] >> b) & 1;
                }
            }
        }
        printf("%-9s   configuration %u: %u of %u window bits of the twelve tiles change a list entry when flipped\n",
               "", c, count, total);
    }
}

static void report_stuck_windows(void)
{
    unsigned total = 0;
    unsigned count = 0;

    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        for (unsigned f = 0; f < WINDOW_BIT_FIELDS; f++) {
            for (unsigned b = 0; b < window_bits[f].width; b++) {
                total += 2;
                count += ((stuck_shown[0][k][f] >> b) & 1) + ((stuck_shown[1][k][f] >> b) & 1);
            }
        }
    }
    printf("window register bits of the twelve tiles stuck at 0 or 1 that some case shows: %u of %u\n", count, total);
}

static void write_case(const struct stimulus *stimulus, const char *root, int depth)
{
    static const char *const files[] = {"counts.hex", "stim.hex", "cfg.hex", "events.hex", "expect.hex"};
    char directory[1024];
    struct case_stats stats;
    FILE *file;
    uint32_t words[8];

    memset(&stats, 0, sizeof stats);
    snprintf(directory, sizeof directory, "%s/%s", root, stimulus->name);
    make_directory(directory);

    /* Counts */
    file = open_file(directory, "counts.hex");
    fprintf(file, "%08" PRIx32 "%08" PRIx32 "%08" PRIx32 "\n", (uint32_t)stimulus->cycles,
            (uint32_t)stimulus->frames, (uint32_t)stimulus->configs);
    close_file(file);

    /* Stimulus */
    file = open_file(directory, "stim.hex");
    for (size_t n = 0; n < stimulus->cycles; n++) {
        const struct ttf_cycle *cycle = &stimulus->cycle[n];
        unsigned flags = (unsigned)(cycle->b_last << 3 | cycle->b_valid << 2 | cycle->a_last << 1 | cycle->a_valid);
        fprintf(file, "%x%016" PRIx64 "%016" PRIx64 "\n", flags, cycle->b_data, cycle->a_data);
    }
    close_file(file);

    /* Configurations */
    file = open_file(directory, "cfg.hex");
    for (unsigned c = 0; c < stimulus->configs; c++) {
        memset(words, 0, sizeof words);
        ttf_config_to_ring(&stimulus->config[c], words);
        put_bits(words, TTF_RING_BITS, 32, stimulus->apply_cycle[c]);
        write_hex(file, words, 60);
    }
    close_file(file);

    /* Frames */
    file = open_file(directory, "events.hex");
    for (size_t e = 0; e < stimulus->frames; e++) {
        const struct recorded_frame *frame = &stimulus->frame[e];
        fprintf(file, "%04x%08" PRIx32 "\n", frame->flags, frame->cycle);
        stats.good += (frame->flags & TTF_FRAME_GOOD) != 0;
        stats.bad += (frame->flags & TTF_FRAME_BAD) != 0;
        stats.resync += frame->flags == TTF_FRAME_RESYNC;
    }
    close_file(file);

    /* Expected lists */
    file = open_file(directory, "expect.hex");
    for (size_t e = 0; e < stimulus->frames; e++) {
        const struct recorded_frame *frame = &stimulus->frame[e];
        for (unsigned c = 0; c < stimulus->configs; c++) {
            struct ttf_event_result result;

            memset(&result, 0, sizeof result);
            if (frame->flags & TTF_FRAME_GOOD) {
                ttf_event_list(&frame->event, &stimulus->config[c], depth, &result);
                stats.found[c] += result.found;
                stats.kept[c] += result.kept;
            }
            for (unsigned k = 0; k < TTF_SEEDS; k++)
                fprintf(file, "%016" PRIx64 "\n", result.list[k]);
        }
    }
    close_file(file);

    for (size_t f = 0; f < sizeof files / sizeof files[0]; f++)
        stats.bytes += file_size(directory, files[f]);

    printf("%-9s %6zu cycles %4zu frames %4u good %3u bad %3u resync %8ld bytes\n", stimulus->name,
           stimulus->cycles, stimulus->frames, stats.good, stats.bad, stats.resync, stats.bytes);
    report_depth(stimulus, depth);
    report_windows(stimulus, depth);
    report_event_fields(stimulus, depth);
    for (unsigned c = 0; c < stimulus->configs; c++)
        printf("%-9s   configuration %u at cycle %5" PRIu32 ": %5u entries non-null, %4u dropped by overlap\n",
               "", c, stimulus->apply_cycle[c], stats.kept[c], stats.found[c] - stats.kept[c]);
}

/* CONFIGURATIONS */

static struct ttf_config make_config(uint32_t seed_pt_min, uint32_t cone_radius, uint32_t annulus_radius,
                                     uint32_t dz_max, uint32_t overlap_radius, uint32_t m2_min, uint32_t m2_max,
                                     uint32_t pt2_min, uint32_t pt2_max)
{
    struct ttf_config config;

    config.seed_pt_min = seed_pt_min;
    config.cone_r2 = cone_radius * cone_radius;
    config.annulus_r2 = annulus_radius * annulus_radius;
    config.dz_max = dz_max;
    config.overlap_r2 = overlap_radius * overlap_radius;
    config.m2_min = m2_min;
    config.m2_max = m2_max;
    config.pt2_min = pt2_min;
    config.pt2_max = pt2_max;
    config.seed_quality_cut = 0;
    return config;
}

/* pT in 1/32 GeV, radii in 2 pi/4096, m^2 and pT^2 in 1/1024 GeV^2 */
static struct ttf_config workload_config(void)
{
    return make_config(4 * GEV, 130, 300, 12, 200, 64, 3400, 9 * 9 * 1024, 400 * 400 * 1024);
}

static struct ttf_config update_configs[5];

/*
 * Near 10, 3 and 11 GeV seeds, cones of 100, 160 and 120 and pT up to 250, 300 and 350 GeV. The values are not
 * round, so that between them and the workload configuration most bits of each field are set in one and clear in
 * another. Each radius squared and the value above it are sums of two squares, and each pT^2 limit is one that
 * three tracks can reach exactly.
 */
static void set_update_configs(void)
{
    update_configs[0] = (struct ttf_config){.seed_pt_min = 321, .cone_r2 = 10161, .annulus_r2 = 48401, .dz_max = 9,
                                            .overlap_r2 = 1768, .m2_min = 37, .m2_max = 2613, .pt2_min = 66345,
                                            .pt2_max = 63999629};
    update_configs[1] = (struct ttf_config){.seed_pt_min = 95, .cone_r2 = 25609, .annulus_r2 = 129652, .dz_max = 86,
                                            .overlap_r2 = 90196, .m2_min = 131, .m2_max = 4490, .pt2_min = 50029,
                                            .pt2_max = 92160253};
    update_configs[2] = (struct ttf_config){.seed_pt_min = 355, .cone_r2 = 14400, .annulus_r2 = 62280, .dz_max = 45,
                                            .overlap_r2 = 3865, .m2_min = 58, .m2_max = 3070, .pt2_min = 102391,
                                            .pt2_max = 125439668};

    /* Near 5 and 9 GeV seeds, the first with the seed quality cut. They get no window-edge events. */
    update_configs[3] = (struct ttf_config){.seed_pt_min = 150, .cone_r2 = 22541, .annulus_r2 = 91012, .dz_max = 33,
                                            .overlap_r2 = 41234, .m2_min = 51, .m2_max = 3390, .pt2_min = 87210,
                                            .pt2_max = 111190377, .seed_quality_cut = 1};
    update_configs[4] = (struct ttf_config){.seed_pt_min = 301, .cone_r2 = 12166, .annulus_r2 = 53107, .dz_max = 71,
                                            .overlap_r2 = 5330, .m2_min = 96, .m2_max = 2871, .pt2_min = 71022,
                                            .pt2_max = 84432131};
}

/* WINDOW EDGES */

enum {
    EDGE_M2_MIN,
    EDGE_M2_BELOW,
    EDGE_M2_MAX,
    EDGE_M2_ABOVE,
    EDGE_PT2_MIN,
    EDGE_PT2_BELOW,
    EDGE_PT2_MAX,
    EDGE_PT2_ABOVE,
    EDGE_KINDS
};

enum { EDGE_EVENTS = 10, EDGE_SEARCH = 400000 };

static unsigned transverse_pairs(uint32_t value, int pairs[][2], unsigned capacity);

/*
 * Nearest value past the limit that pT^2 can take with soft neighbours. Any value below the lowest set bit of a
 * limit still shows every flipped bit that lowers it.
 */
static uint32_t reachable(uint32_t value, int step)
{
    int pairs[64][2];

    while (transverse_pairs(value, pairs, 64) == 0)
        value = (uint32_t)((int64_t)value + step);
    return value;
}

static uint32_t edge_target(const struct ttf_config *config, int kind)
{
    switch (kind) {
    case EDGE_M2_MIN:
        return config->m2_min;
    case EDGE_M2_BELOW:
        return config->m2_min - 1;
    case EDGE_M2_MAX:
        return config->m2_max;
    case EDGE_M2_ABOVE:
        return config->m2_max + 1;
    case EDGE_PT2_MIN:
        return config->pt2_min;
    case EDGE_PT2_BELOW:
        return reachable(config->pt2_min - 1, -1);
    case EDGE_PT2_MAX:
        return reachable(config->pt2_max, -1);
    default:
        return reachable(config->pt2_max + 1, 1);
    }
}

static int triplet_values(const uint64_t word[3], uint32_t *m2, uint32_t *pt2)
{
    struct ttf_vector sum = {0, 0, 0, 0};

    for (unsigned k = 0; k < 3; k++) {
        struct ttf_vector vector;
        ttf_fourvec(word[k], &vector);
        sum.e += vector.e;
        sum.px += vector.px;
        sum.py += vector.py;
        sum.pz += vector.pz;
    }
    return !ttf_mass(&sum, m2, pt2);
}

static int inside_window(uint32_t value, uint32_t low, uint32_t high)
{
    return value >= low && value <= high;
}

static int phi_distance(int a, int b)
{
    int d = (a - b) & 0xfff;
    return d >= 2048 ? 4096 - d : d;
}

/* A track in phi bin (16 phi LSBs) with an eta that keeps it inside the cone */
static int track_in_bin(uint64_t seed, unsigned bin, int pt, unsigned charge, uint32_t cone_r2, uint64_t *word)
{
    int seed_phi = (int)ttf_track_phi(seed);
    int best_phi = -1;

    for (int offset = 0; offset < 16; offset++) {
        int phi = (int)(bin * 16) + offset;
        if (best_phi < 0 || phi_distance(phi, seed_phi) < phi_distance(best_phi, seed_phi))
            best_phi = phi;
    }
    if ((uint32_t)(phi_distance(best_phi, seed_phi) * phi_distance(best_phi, seed_phi)) > cone_r2 - 400)
        return 0;
    {
        int dphi = phi_distance(best_phi, seed_phi);
        int eta_room = random_range(0, square_root(cone_r2 - 400 - (uint32_t)(dphi * dphi)));
        int deta = random_range(-eta_room, eta_room);

        *word = offset_track(seed, pt, 0, deta, random_dz(5), charge);
        *word = (*word & ~(UINT64_C(0xfff) << 15)) | ((uint64_t)best_phi << 15);
    }
    return 1;
}

/* Seed and two neighbours whose only triplet sits exactly on a value of m^2 */
static int mass_edge(uint64_t seed, uint32_t target, const struct ttf_config *config, uint64_t word[3])
{
    unsigned charge = ttf_track_charge(seed);
    int radius = square_root(config->cone_r2) - 5;

    word[0] = seed;
    for (int tries = 0; tries < EDGE_SEARCH; tries++) {
        int reach = random_chance(50) ? random_range(4, 24) : random_range(25, radius);
        uint32_t m2;
        uint32_t pt2;
        int dphi;
        int deta;

        for (unsigned k = 1; k < 3; k++) {
            disk_offset((uint32_t)(reach * reach), &dphi, &deta);
            word[k] = offset_track(seed, random_range(GEV, (int)config->seed_pt_min - 1), dphi, deta,
                                   random_dz((int)config->dz_max - 1),
                                   k == 1 ? !charge : (unsigned)random_range(0, 1));
        }
        if (triplet_values(word, &m2, &pt2) && m2 == target
            && inside_window(pt2, config->pt2_min, config->pt2_max))
            return 1;
    }
    return 0;
}

/* Seed and two neighbours whose summed px and py are exactly the given pair */
static int transverse_edge(uint64_t seed, int px, int py, const struct ttf_config *config, uint64_t word[3])
{
    enum { BINS = 15, PTS = 512 };
    static struct ttf_vector table[BINS][PTS];
    unsigned charge = ttf_track_charge(seed);
    unsigned seed_bin = ttf_track_phi(seed) >> 4;
    int pt_max = (int)config->seed_pt_min - 1;
    int spread = ttf_track_pt(seed) > 4000 ? 2 : 6;
    struct ttf_vector seed_vector;

    if (pt_max >= PTS)
        fatal("neighbour pT above the table");
    for (int step = 0; step < BINS; step++) {
        for (int pt = GEV; pt <= pt_max; pt++)
            ttf_fourvec(ttf_track_word((unsigned)pt, ((seed_bin + (unsigned)step - 7) & 0xff) * 16 + 8, 0, 0, 0, 0),
                        &table[step][pt]);
    }

    ttf_fourvec(seed, &seed_vector);
    word[0] = seed;
    for (int tries = 0; tries < EDGE_SEARCH / 10; tries++) {
        struct ttf_vector first;
        int residual_x;
        int residual_y;

        if (!track_in_bin(seed, (seed_bin + (unsigned)random_range(-spread, spread)) & 0xff, random_range(GEV, pt_max),
                          !charge, config->cone_r2, &word[1]))
            continue;
        ttf_fourvec(word[1], &first);
        residual_x = px - seed_vector.px - first.px;
        residual_y = py - seed_vector.py - first.py;

        for (int step = 0; step < BINS; step++) {
            unsigned bin = (seed_bin + (unsigned)step - 7) & 0xff;

            for (int pt = GEV; pt <= pt_max; pt++) {
                uint32_t m2;
                uint32_t pt2;

                if (table[step][pt].px != residual_x || table[step][pt].py != residual_y)
                    continue;

                /* Eta moves m^2 and leaves pT^2 alone */
                for (int eta_tries = 0; eta_tries < 200; eta_tries++) {
                    unsigned first_bin = ttf_track_phi(word[1]) >> 4;

                    if (!track_in_bin(seed, first_bin, (int)ttf_track_pt(word[1]), !charge, config->cone_r2, &word[1])
                        || !track_in_bin(seed, bin, pt, (unsigned)random_range(0, 1), config->cone_r2, &word[2]))
                        break;
                    if (triplet_values(word, &m2, &pt2) && inside_window(m2, config->m2_min, config->m2_max))
                        return 1;
                }
            }
        }
    }
    return 0;
}

/* Phi bin that points closest to (px, py) */
static unsigned direction_bin(int px, int py)
{
    unsigned best = 0;
    int64_t best_dot = INT64_MIN;

    for (unsigned bin = 0; bin < 256; bin++) {
        struct ttf_vector unit;
        int64_t dot;

        ttf_fourvec(ttf_track_word(32767, bin * 16 + 8, 0, 0, 0, 0), &unit);
        dot = (int64_t)unit.px * px + (int64_t)unit.py * py;
        if (dot > best_dot) {
            best_dot = dot;
            best = bin;
        }
    }
    return best;
}

/*
 * Pairs (px, py) with px^2 + py^2 exactly the value. Near a pT of 400 GeV the soft neighbours can only make up a
 * small sideways offset, so a pair is kept only if a phi bin centre points within that offset of it.
 */
static unsigned transverse_pairs(uint32_t value, int pairs[][2], unsigned capacity)
{
    unsigned count = 0;
    int64_t sideways_max = 3;

    for (int a = -square_root(value); a <= square_root(value); a++) {
        uint32_t rest = value - (uint32_t)(a * a);
        int b = square_root(rest);

        if ((uint32_t)(b * b) != rest)
            continue;
        for (int sign = -1; sign <= 1; sign += 2) {
            struct ttf_vector unit;
            int64_t sideways;

            if (count >= capacity || (b == 0 && sign < 0))
                continue;
            ttf_fourvec(ttf_track_word(32767, direction_bin(a, sign * b) * 16 + 8, 0, 0, 0, 0), &unit);
            sideways = ((int64_t)a * unit.py - (int64_t)sign * b * unit.px) / 32767;
            if (value > 1000000 && (sideways > sideways_max || sideways < -sideways_max))
                continue;
            pairs[count][0] = a;
            pairs[count][1] = sign * b;
            count++;
        }
    }
    return count;
}

static int seeds_apart(const uint64_t *placed, const int *lone, int count, int phi, int eta, int is_lone)
{
    for (int other = 0; other < count; other++) {
        int dphi = phi_distance(phi, (int)ttf_track_phi(placed[other]));
        int deta = eta - ttf_track_eta(placed[other]);
        int apart = lone[other] || is_lone ? 300 : 420;

        if (dphi * dphi + deta * deta < apart * apart)
            return 0;
    }
    return 1;
}

/*
 * Twelve seeds, each with two neighbours, whose one triplet lies exactly on a window limit or one step outside it.
 * A flipped bit of any window register in any tile moves one of them across.
 */
static void edge_event(struct track_set *set, const struct ttf_config *config, unsigned event)
{
    static const int eta_slots[] = {-1470, -1050, -630, -210, 210, 630, 1050, 1470};
    uint32_t target[EDGE_KINDS];
    int large_top;
    int large_step;
    int small_top;
    int small_step;

    for (int kind = 0; kind < EDGE_KINDS; kind++)
        target[kind] = edge_target(config, kind);
    if (config->pt2_max - target[EDGE_PT2_MAX] >= (config->pt2_max & (~config->pt2_max + 1)))
        fatal("pT^2 %u is too far below pt2_max", target[EDGE_PT2_MAX]);

    /* Seed pT bands keep the ranks in order. A threshold above the pT^2 limit leaves the m^2 edges alone. */
    large_step = ((int)config->seed_pt_min * 9 / 5 - 70) / TTF_SEEDS;
    large_top = square_root(target[EDGE_PT2_MAX]) - 70;
    small_top = square_root(config->pt2_min) - 68;
    small_step = (small_top - (int)config->seed_pt_min) / TTF_SEEDS;
    if (small_step > 8)
        small_step = 8;
    if (event >= 4 && event < 6 && small_step < 1)
        event += 4;

    for (int attempt = 0; attempt < 20; attempt++) {
        uint64_t placed[TTF_SEEDS];
        int lone[TTF_SEEDS];
        int kinds[TTF_SEEDS];
        int z_vertex = random_range(-150, 150);
        struct ttf_event built;
        struct ttf_event_result result;
        int complete = 1;

        set->count = 0;
        for (int k = 0; k < TTF_SEEDS && complete; k++) {
            int kind;
            int seed_pt;
            int jitter;
            int found = 0;

            if (event < 4) {
                kind = (k + (int)event) % 4 == 0 ? EDGE_PT2_MAX : ((k + (int)event) % 4 == 2 ? EDGE_PT2_ABOVE : -1);
                seed_pt = large_top - large_step * k;
                jitter = large_step - 1;
            } else if (event < 6) {
                kind = (k + (int)event) % 2 ? EDGE_PT2_BELOW : EDGE_PT2_MIN;
                seed_pt = small_top - small_step * k;
                jitter = small_step - 1;
            } else {
                kind = EDGE_M2_MIN + (k + (int)event) % 4;
                seed_pt = 4000 - 250 * k;
                jitter = 200;
            }
            kinds[k] = kind;
            lone[k] = kind < 0;

            /* The bins that suit a large pT^2 are few, so half the ranks there hold lone seeds beyond the clusters */
            if (kind < 0) {
                for (int tries = 0; tries < 100 && !found; tries++) {
                    int phi = random_range(0, 4095);
                    int eta = random_chance(50) ? 1800 : -1800;

                    if (!seeds_apart(placed, lone, k, phi, eta, 1))
                        continue;
                    placed[k] = make_track(seed_pt - random_range(0, jitter), phi, eta, z_vertex,
                                           (unsigned)random_range(0, 1));
                    set_add(set, placed[k]);
                    found = 1;
                }
                complete = found;
                continue;
            }

            for (int tries = 0; tries < 100 && !found; tries++) {
                int pairs[64][2];
                int px = 0;
                int py = 0;
                int phi;
                int eta = eta_slots[random_range(0, 7)];
                uint64_t seed;
                uint64_t word[3];

                if (kind >= EDGE_PT2_MIN) {
                    unsigned count = transverse_pairs(target[kind], pairs, 64);
                    unsigned pick;

                    if (count == 0)
                        fatal("no usable pT^2 of %u", target[kind]);
                    pick = (unsigned)random_range(0, (int)count - 1);
                    px = pairs[pick][0];
                    py = pairs[pick][1];
                    phi = (int)direction_bin(px, py) * 16 + 8 + random_range(-4, 4);
                } else {
                    phi = random_range(0, 4095);
                }
                if (!seeds_apart(placed, lone, k, phi, eta, 0))
                    continue;

                seed = make_track(seed_pt - random_range(0, jitter), phi, eta, z_vertex + random_range(-2, 2),
                                  (unsigned)random_range(0, 1));
                found = kind >= EDGE_PT2_MIN ? transverse_edge(seed, px, py, config, word)
                                              : mass_edge(seed, target[kind], config, word);
                if (found) {
                    placed[k] = seed;
                    for (unsigned t = 0; t < 3; t++)
                        set_add(set, word[t]);
                }
            }
            complete = found;
        }
        if (!complete)
            continue;

        /* Each limit passes its own triplet and stops the one beside it */
        set_to_event(set, &built);
        ttf_event_list(&built, config, TTF_CONE_DEPTH_MAX, &result);
        for (int k = 0; k < TTF_SEEDS && complete; k++) {
            int outside = kinds[k] == EDGE_M2_BELOW || kinds[k] == EDGE_M2_ABOVE || kinds[k] == EDGE_PT2_BELOW
                          || kinds[k] == EDGE_PT2_ABOVE;

            if (kinds[k] >= 0)
                complete = result.seed[k].valid && result.seed[k].track == placed[k]
                           && (outside ? result.candidate[k] == TTF_NULL_WORD : result.list[k] != TTF_NULL_WORD);
        }
        if (complete) {
            set_shuffle(set);
            return;
        }
    }
    fatal("no window edge event %u", event);
}

/* Cluster and window-edge events for one configuration. They need not tell the configurations apart. */
static void add_edge_frame(struct stimulus *stimulus, const struct ttf_config *config, unsigned event,
                           unsigned *distinct)
{
    struct frame_plan plan;
    struct track_set set;

    if (event < 12)
        cluster_event(&set, config, 5);
    else
        edge_event(&set, config, event - 12);
    plan_start(&plan, TTF_EVENT_PERIOD);
    plan_add_set(&plan, &set);
    add_frame(stimulus, &plan);
    expect_flags(stimulus, TTF_FRAME_GOOD);
    *distinct += lists_differ(&stimulus->frame[stimulus->frames - 1].event, stimulus->config, stimulus->configs);
}

/* WORKLOAD */

static void workload_case(const char *root, int depth)
{
    struct stimulus stimulus;
    struct ttf_config config = workload_config();

    random_seed(1);
    stimulus_start(&stimulus, "workload", 0);
    stimulus_config(&stimulus, &config, 0);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    for (int e = 0; e < 210; e++) {
        struct track_set set;
        struct frame_plan plan;

        if (e % 3 == 2)
            physics_event(&set, &workload_shape);
        else
            cluster_event(&set, &config, 0);
        plan_start(&plan, TTF_EVENT_PERIOD);
        plan_add_set(&plan, &set);
        add_frame(&stimulus, &plan);
        expect_flags(&stimulus, TTF_FRAME_GOOD);
    }

    for (unsigned e = 0; e < EDGE_EVENTS; e++) {
        struct track_set set;
        struct frame_plan plan;

        edge_event(&set, &config, e);
        plan_start(&plan, TTF_EVENT_PERIOD);
        plan_add_set(&plan, &set);
        add_frame(&stimulus, &plan);
        expect_flags(&stimulus, TTF_FRAME_GOOD);
    }

    write_case(&stimulus, root, depth);
    stimulus_free(&stimulus);
}

/* CONFIGURATION UPDATES */

static void config_case(const char *root, int depth)
{
    struct stimulus stimulus;
    struct ttf_config config = workload_config();
    unsigned tries = 0;
    unsigned good = 0;
    unsigned distinct = 0;

    random_seed(2);
    stimulus_start(&stimulus, "config", 0);
    stimulus_config(&stimulus, &config, 0);
    for (unsigned c = 0; c < 3; c++)
        stimulus_config(&stimulus, &update_configs[c], 8 * TTF_EVENT_PERIOD + c * CONFIG_SPACING);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    for (unsigned c = 1; c <= 3; c++) {
        uint32_t block = stimulus.apply_cycle[c] + CONFIG_SPACING;

        while (stimulus.cycles < block) {
            add_distinguishing_frame(&stimulus, 1, 0, &tries);
            good++;
        }

        /* Window edges of the configuration in force, well clear of both updates */
        for (unsigned e = 0; e < 22; e++) {
            add_edge_frame(&stimulus, &stimulus.config[c], e, &distinct);
            good++;
        }
    }
    while (stimulus.cycles < stimulus.apply_cycle[3] + 2 * CONFIG_SPACING) {
        add_distinguishing_frame(&stimulus, 1, 0, &tries);
        good++;
    }

    /* Quality cut on, then off, each while events of the other copy are in flight */
    stimulus_config(&stimulus, &update_configs[3], (uint32_t)stimulus.cycles);
    stimulus_config(&stimulus, &update_configs[4], (uint32_t)stimulus.cycles + CONFIG_SPACING);
    while (stimulus.cycles < stimulus.apply_cycle[5] + 2 * CONFIG_SPACING) {
        add_distinguishing_frame(&stimulus, 1, 1, &tries);
        good++;
    }
    write_case(&stimulus, root, depth);
    printf("%-9s   %u events, %u drawn from %u tries, %u of the 66 edge events tell all configurations apart\n", "",
           good, good - 66, tries, distinct);
    stimulus_free(&stimulus);
}

/* RESETS */

static void resets_case(const char *root, int depth)
{
    struct stimulus stimulus;
    struct ttf_config config = workload_config();
    unsigned tries = 0;

    random_seed(3);
    stimulus_start(&stimulus, "resets", 0);
    stimulus_config(&stimulus, &config, 0);
    stimulus_config(&stimulus, &update_configs[0], 20 * TTF_EVENT_PERIOD);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    for (int e = 0; e < 95; e++)
        add_distinguishing_frame(&stimulus, 0, 0, &tries);

    /* Quality cut for the core reset that follows a status capture */
    stimulus_config(&stimulus, &update_configs[3], (uint32_t)stimulus.cycles);
    for (int e = 0; e < 40; e++)
        add_distinguishing_frame(&stimulus, 0, 1, &tries);

    write_case(&stimulus, root, depth);
    stimulus_free(&stimulus);
}

/* BAD LAST */

static void add_last_frame(struct stimulus *stimulus, unsigned length, int a_last, int b_last, unsigned flags)
{
    struct track_set set;
    struct frame_plan plan;

    physics_event(&set, &workload_shape);
    plan_start(&plan, length);
    plan.a_last = a_last;
    plan.b_last = b_last;

    /* Short frames carry only what fits */
    for (unsigned k = 0; k < set.count; k++) {
        unsigned stream = ttf_track_sector(set.word[k]) >= 4;
        if (plan.stream[stream].count < length)
            plan_put(&plan, stream, set.word[k], -1);
    }
    add_frame(stimulus, &plan);
    expect_flags(stimulus, flags);
}

static void badlast_case(const char *root, int depth)
{
    struct stimulus stimulus;
    struct ttf_config config = workload_config();

    random_seed(4);
    stimulus_start(&stimulus, "badlast", 1);
    stimulus_config(&stimulus, &config, 0);

    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    for (int e = 0; e < 3; e++)
        add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_GOOD);

    /* Early aligned lasts */
    add_last_frame(&stimulus, 40, 1, 1, TTF_FRAME_BAD);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    for (int e = 0; e < 2; e++)
        add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_GOOD);
    add_last_frame(&stimulus, 63, 1, 1, TTF_FRAME_BAD);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_GOOD);

    /* One-sided lasts */
    add_last_frame(&stimulus, 64, 1, 0, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    for (int e = 0; e < 2; e++)
        add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_GOOD);
    add_last_frame(&stimulus, 64, 0, 1, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED);
    add_last_frame(&stimulus, 1, 1, 0, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED | TTF_FRAME_RESYNC);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);

    /* Long frame, then quick lasts */
    add_last_frame(&stimulus, 100, 1, 1, TTF_FRAME_GOOD);
    add_last_frame(&stimulus, 30, 0, 1, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    add_last_frame(&stimulus, 10, 1, 1, TTF_FRAME_BAD);
    add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_RESYNC);
    for (int e = 0; e < 9; e++)
        add_last_frame(&stimulus, 64, 1, 1, TTF_FRAME_GOOD);

    write_case(&stimulus, root, depth);
    stimulus_free(&stimulus);
}

/* CORNERS */

static struct ttf_config corners_config(void)
{
    return make_config(400, 100, 200, 16, 150, 0, 2000000, 0, 0xffffffffu);
}

static void add_cluster(struct track_set *set, int tracks, int pt_min, int pt_max, int spread, int phi, int eta,
                        int z0)
{
    for (int k = 0; k < tracks; k++)
        set_add(set, make_track(random_range(pt_min, pt_max), phi + random_range(-spread, spread),
                                eta + random_range(-spread, spread), z0 + random_range(-3, 3),
                                (unsigned)random_range(0, 1)));
}

static void add_soft_background(struct track_set *set, int tracks)
{
    for (int k = 0; k < tracks; k++)
        set_add(set, make_track(random_range(GEV, 399), random_range(0, 4095), random_range(-1600, 1600),
                                random_range(-400, 400), (unsigned)random_range(0, 1)));
}

/* A layout is drawn again until every listed rank holds a candidate of its own. */
typedef void (*corner_layout)(struct frame_plan *plan);

static void add_corner_frame(struct stimulus *stimulus, corner_layout layout, unsigned ranks_with_candidates,
                             const char *what)
{
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct frame_plan plan;
    struct ttf_frame frame;

    for (unsigned tries = 0; tries < TRIES; tries++) {
        struct ttf_event_result result;
        int accepted = 1;

        layout(&plan);

        /* Bits [63:54] are ignored on input */
        for (unsigned stream = 0; stream < 2; stream++) {
            for (unsigned k = 0; k < plan.stream[stream].count; k++) {
                if (random_chance(25))
                    plan.stream[stream].word[k] |= (uint64_t)random_range(1, 1023) << 54;
            }
        }

        plan_cycles(&plan, cycles, stimulus->junk);
        preview(stimulus, cycles, plan.length, &frame);
        if (frame.flags != TTF_FRAME_GOOD)
            fatal("corners: %s is not good", what);

        for (int depth = TTF_CONE_DEPTH_MIN; depth <= TTF_CONE_DEPTH_MAX && accepted; depth++) {
            ttf_event_list(&frame.event, &stimulus->config[0], depth, &result);
            for (unsigned k = 0; k < TTF_SEEDS && accepted; k++) {
                if (!((ranks_with_candidates >> k) & 1))
                    continue;
                if (result.list[k] == TTF_NULL_WORD)
                    accepted = 0;
                for (unsigned other = 0; other < k && accepted; other++) {
                    if (((ranks_with_candidates >> other) & 1) && result.list[other] == result.list[k])
                        accepted = 0;
                }
            }
        }
        if (accepted) {
            append_cycles(stimulus, cycles, plan.length);
            return;
        }
    }
    fatal("corners: no layout found for %s", what);
}

static void full_layout(struct frame_plan *plan)
{
    struct track_set set;

    physics_event(&set, &workload_shape);
    for (unsigned sector = 0; sector < TTF_SECTORS; sector++) {
        unsigned count = 0;
        for (unsigned k = 0; k < set.count; k++)
            count += ttf_track_sector(set.word[k]) == sector;
        for (; count < TTF_SECTOR_DEPTH; count++)
            set_add(&set, make_track(random_pt(GEV, 6 * GEV), (int)(sector << 9) + random_range(0, 511),
                                     random_range(-1600, 1600), random_range(-200, 200),
                                     (unsigned)random_range(0, 1)));
    }
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

/* Dense cluster in every sector */
static void dense_full_layout(struct frame_plan *plan)
{
    struct track_set set;

    set.count = 0;
    for (unsigned sector = 0; sector < TTF_SECTORS; sector++) {
        int phi = (int)(sector << 9) + random_range(120, 390);
        int eta = random_range(-1200, 1200);
        for (int k = 0; k < TTF_SECTOR_DEPTH; k++)
            set_add(&set, make_track(random_pt(4 * GEV, 80 * GEV), phi + random_range(-110, 110),
                                     eta + random_range(-110, 110), random_range(-6, 6), (unsigned)random_range(0, 1)));
    }
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

static void stream_a_layout(struct frame_plan *plan)
{
    struct track_set set;

    physics_event(&set, &workload_shape);
    plan_start(plan, TTF_EVENT_PERIOD);
    for (unsigned k = 0; k < set.count; k++) {
        if (ttf_track_sector(set.word[k]) < 4)
            plan_add(plan, set.word[k]);
    }
}

static void physics_layout(struct frame_plan *plan)
{
    struct track_set set;

    physics_event(&set, &workload_shape);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

/* Thirteen seeds with pT ties */
static void ties_layout(struct frame_plan *plan)
{
    static const struct {
        int pt;
        unsigned stream;
        int cycle;
    } seeds[] = {
        {2000, 0, 5}, {2000, 1, 5},
        {1500, 1, 3}, {1500, 0, 10}, {1500, 1, 10},
        {1000, 0, 1}, {1000, 1, 40},
        {800, 1, 0}, {800, 0, 20}, {800, 0, 30},
        {600, 0, 2}, {600, 1, 2}, {600, 1, 50},
    };
    unsigned on_stream[2] = {0, 0};
    struct track_set set;

    plan_start(plan, TTF_EVENT_PERIOD);
    for (unsigned s = 0; s < sizeof seeds / sizeof seeds[0]; s++) {
        unsigned stream = seeds[s].stream;
        int phi = (int)(stream * 2048) + 160 + (int)on_stream[stream]++ * 290 + random_range(-20, 20);
        int eta = random_range(-900, 900);
        int z0 = random_range(-200, 200);

        plan_put(plan, stream, make_track(seeds[s].pt, phi, eta, z0, (unsigned)random_range(0, 1)), seeds[s].cycle);
        set.count = 0;
        add_cluster(&set, random_range(2, 4), 60, 390, 60, phi, eta, z0);
        for (unsigned k = 0; k < set.count; k++)
            plan_add(plan, set.word[k]);
    }
}

/* Wrap at phi 0 and 2048 */
static void wrap_layout(struct frame_plan *plan)
{
    struct track_set set;
    int eta = random_range(-600, 600);
    int z0 = random_range(-100, 100);

    set.count = 0;
    set_add(&set, make_track(3000, 4090, eta, z0, 0));
    set_add(&set, make_track(random_range(100, 390), 4070, eta + random_range(-30, 30), z0 + 1, 1));
    set_add(&set, make_track(random_range(100, 390), 6, eta + random_range(-30, 30), z0 - 1, 0));
    set_add(&set, make_track(random_range(100, 390), 30, eta + random_range(-30, 30), z0, 1));
    set_add(&set, make_track(2500, 40, eta + 60, z0 + 2, 1));
    set_add(&set, make_track(random_range(100, 390), 60, eta + random_range(20, 90), z0 + 2, 0));
    set_add(&set, make_track(random_range(100, 390), 4085, eta + random_range(20, 90), z0 + 2, 0));
    set_add(&set, make_track(random_range(100, 390), 4095, eta + random_range(-40, 40), z0 - 2, 0));
    set_add(&set, make_track(random_range(100, 390), 0, eta + random_range(-40, 40), z0 + 3, 1));

    eta = random_range(-600, 600);
    set_add(&set, make_track(1800, 2045, eta, z0, 1));
    set_add(&set, make_track(random_range(100, 390), 2050, eta + random_range(-30, 30), z0, 0));
    set_add(&set, make_track(random_range(100, 390), 2040, eta + random_range(-30, 30), z0, 1));
    set_add(&set, make_track(random_range(100, 390), 2060, eta + random_range(-30, 30), z0, 0));
    add_soft_background(&set, 30);
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

/* Saturating squares and isolation */
static void saturation_layout(struct frame_plan *plan)
{
    struct track_set set;
    int z0 = random_range(-100, 100);
    int eta = random_range(-300, 300);

    set.count = 0;
    set_add(&set, make_track(32767, 1000, 0, z0, 0));
    set_add(&set, make_track(32767, 1020, 10, z0, 0));
    set_add(&set, make_track(32767, 1040, 20, z0, 1));

    /* Only E^2 saturates here, at 45 degrees */
    set_add(&set, make_track(23500, 512, eta, z0, 1));
    set_add(&set, make_track(23500, 530, eta + 10, z0, 1));
    set_add(&set, make_track(23500, 500, eta - 10, z0, 0));

    set_add(&set, make_track(2000, 3000, eta, z0, 0));
    add_cluster(&set, 3, 100, 390, 50, 3000, eta, z0);
    set_add(&set, make_track(30000, 3150, eta, z0, 1));
    set_add(&set, make_track(30000, 2850, eta, z0, 0));
    set_add(&set, make_track(30000, 3000, eta + 150, z0, 1));
    add_soft_background(&set, 20);
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

/* Few seeds and window edges */
static void few_seeds_layout(struct frame_plan *plan)
{
    struct track_set set;
    int eta = random_range(-500, 500);
    int z0 = random_range(-100, 100);

    set.count = 0;
    set_add(&set, make_track(400, 300, eta, z0, 0));
    set_add(&set, make_track(200, 400, eta, z0 + 16, 1));
    set_add(&set, make_track(150, 200, eta + 1, z0, 1));
    set_add(&set, make_track(180, 300, eta + 60, z0 + 17, 1));
    set_add(&set, make_track(120, 350, eta + 50, z0 - 16, 0));
    set_add(&set, make_track(77, 500, eta, z0, 0));
    set_add(&set, make_track(55, 100, eta + 1, z0, 0));

    set_add(&set, make_track(399, 1500, eta, z0, 1));
    add_cluster(&set, 4, 100, 390, 50, 1500, eta, z0);

    set_add(&set, make_track(1200, 2500, eta, z0, 0));
    set_add(&set, make_track(300, 2530, eta + 20, z0, 1));

    set_add(&set, make_track(900, 3500, eta, z0, 1));
    set_add(&set, make_track(250, 3530, eta + 20, z0, 0));
    set_add(&set, make_track(250, 3530, eta + 20, z0, 0));
    set_add(&set, make_track(380, 3480, eta - 30, z0, 1));
    set_add(&set, make_track(100, 3520, eta - 40, z0, 0));
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

/* Ranks 10 and 11 in pair 0 */
static void rank_slot_layout(struct frame_plan *plan)
{
    struct track_set set;
    int eta = random_range(-800, 800);
    int z0 = random_range(-100, 100);

    plan_start(plan, TTF_EVENT_PERIOD);
    for (int rank = 0; rank < 14; rank++) {
        int pt = 3000 - 150 * rank;
        int phi;

        if (rank == 10)
            phi = random_range(150, 350);
        else if (rank == 11)
            phi = 2048 + random_range(150, 350);
        else
            phi = 512 + (rank < 10 ? rank : rank - 2) * 290 + (rank >= 5 ? 600 : 0) + random_range(-15, 15);
        if (rank == 10 || rank == 11)
            plan_put(plan, rank == 11, make_track(pt, phi, eta, z0, (unsigned)random_range(0, 1)), 0);
        else
            plan_add(plan, make_track(pt, phi, eta, z0, (unsigned)random_range(0, 1)));
        set.count = 0;
        add_cluster(&set, random_range(2, 4), 60, 390, 60, phi, eta, z0);
        for (unsigned k = 0; k < set.count; k++) {
            unsigned sector = ttf_track_sector(set.word[k]);
            if ((rank == 10 || rank == 11) && (sector == 0 || sector == 4))
                plan_put(plan, sector >= 4, set.word[k], 1 + (int)k);
            else
                plan_add(plan, set.word[k]);
        }
    }
}

/* Wrong stream and full sectors */
static void dropped_tracks_layout(struct frame_plan *plan)
{
    struct track_set set;
    int eta = random_range(-500, 500);
    int z0 = random_range(-100, 100);

    plan_start(plan, TTF_EVENT_PERIOD);

    set.count = 0;
    set_add(&set, make_track(2400, 300, eta, z0, 0));
    add_cluster(&set, 3, 100, 390, 50, 300, eta, z0);
    set_add(&set, make_track(2200, 3700, eta, z0, 1));
    add_cluster(&set, 3, 100, 390, 50, 3700, eta, z0);
    add_cluster(&set, 3, 100, 390, 50, 3200, eta, z0);
    add_cluster(&set, 3, 100, 390, 50, 700, eta, z0);
    plan_add_set(plan, &set);

    plan_put(plan, 0, make_track(5000, 3200, eta, z0, 0), -1);
    plan_put(plan, 1, make_track(4500, 700, eta, z0, 1), -1);

    for (int k = 0; k < 20; k++) {
        int pt = k < 16 ? random_range(50, 390) : 3000 + 200 * k;
        plan_put(plan, 0, make_track(pt, 1024 + 250 + random_range(-60, 60), eta + random_range(-60, 60), z0,
                                     (unsigned)random_range(0, 1)), 2 + 2 * k);
    }
    for (int k = 0; k < 18; k++) {
        int pt = k < 16 ? random_range(50, 390) : 3000 + 200 * k;
        plan_put(plan, 1, make_track(pt, 2560 + 250 + random_range(-60, 60), eta + random_range(-60, 60), z0,
                                     (unsigned)random_range(0, 1)), 3 + 2 * k);
    }
}

/* Extreme field codes */
static void extremes_layout(struct frame_plan *plan)
{
    struct track_set set;

    set.count = 0;
    set_add(&set, make_track(2000, 1200, 2000, 511, 0));
    set_add(&set, make_track(500, 1230, 2047, 511, 1));
    set_add(&set, make_track(350, 1180, 1980, 495, 0));
    set_add(&set, make_track(250, 1250, 2030, 500, 1));

    set_add(&set, make_track(1800, 2600, -2040, -512, 1));
    set_add(&set, make_track(390, 2620, -2048, -512, 0));
    set_add(&set, make_track(310, 2580, -2000, -496, 0));

    set_add(&set, make_track(32767, 3300, 0, 0, 0));
    set_add(&set, make_track(1500, 4095, 0, 100, 1));
    set_add(&set, make_track(300, 4060, -30, 90, 0));
    set_add(&set, make_track(300, 20, 30, 110, 0));
    add_soft_background(&set, 40);
    set_shuffle(&set);
    plan_start(plan, TTF_EVENT_PERIOD);
    plan_add_set(plan, &set);
}

static void add_empty_frame(struct stimulus *stimulus)
{
    struct frame_plan plan;

    plan_start(&plan, TTF_EVENT_PERIOD);
    add_frame(stimulus, &plan);
    expect_flags(stimulus, TTF_FRAME_GOOD);
}

/* ROUNDING TIES */

/* The product lies exactly halfway between two results, and the lower one is odd or even as asked */
static int exact_tie(int64_t product, unsigned shift, int odd)
{
    int64_t scale = INT64_C(1) << shift;
    int64_t quotient = product >= 0 ? product / scale : -((-product + scale - 1) / scale);

    return product - quotient * scale == scale / 2 && (quotient % 2 != 0) == odd;
}

/*
 * A pT within the range and an eta within the range whose E or pz product rounds from an exact tie, with the
 * quotient odd or even as asked. Returns 0 if none is found.
 */
static int tie_track(int pt_low, int pt_high, int eta_low, int eta_high, int odd, int *pt, int *eta)
{
    int sinh_first = random_chance(50);

    for (int attempt = 0; attempt < 2; attempt++) {
        int use_sinh = attempt == 0 ? sinh_first : !sinh_first;

        for (int tries = 0; tries < 20000; tries++) {
            int candidate_pt = random_range(pt_low, pt_high);
            int candidate_eta = random_range(eta_low, eta_high);
            unsigned index = ((unsigned)candidate_eta >> 4) & 0xff;
            int entry = use_sinh ? ttf_sinh_table[index] : ttf_cosh_table[index];

            if (exact_tie((int64_t)candidate_pt * entry, 13, odd)) {
                *pt = candidate_pt;
                *eta = candidate_eta;
                return 1;
            }
        }
    }
    return 0;
}

/* SLOT ORDER */

enum { SLOT_CLUSTERS = 8, SLOT_CONE = TTF_NEIGHBOURS_MAX, SLOT_PAIRS = TTF_NEIGHBOURS_MAX - 1 };

struct placed_track {
    uint64_t word;
    int sector;
    int slot;       /* cone slot of its seed, or -1 */
};

static unsigned good_frames(const struct stimulus *stimulus)
{
    unsigned good = 0;

    for (size_t e = 0; e < stimulus->frames; e++)
        good += (stimulus->frame[e].flags & TTF_FRAME_GOOD) != 0;
    return good;
}

/* Cycles in stream order, so that each seed's cone tracks arrive in their slot order */
static void place_in_slot_order(struct frame_plan *plan, const struct placed_track *track, unsigned count)
{
    for (unsigned stream = 0; stream < 2; stream++) {
        int order[TTF_EVENT_PERIOD];
        int cycle[TTF_EVENT_TRACKS];
        unsigned used = 0;

        for (int n = 0; n < TTF_EVENT_PERIOD; n++)
            order[n] = n;
        for (int n = TTF_EVENT_PERIOD - 1; n > 0; n--) {
            int other = random_range(0, n);
            int swap = order[n];
            order[n] = order[other];
            order[other] = swap;
        }
        for (unsigned t = 0; t < count; t++) {
            if ((track[t].sector >= 4) != (stream == 1))
                continue;
            if (used >= TTF_EVENT_PERIOD)
                fatal("corners: more than %d tracks on one stream", TTF_EVENT_PERIOD);
            cycle[t] = order[used++];
        }

        /* Sort each sector's cone cycles into slot order */
        for (int sector = stream * 4; sector < (int)stream * 4 + 4; sector++) {
            int slot_cycle[SLOT_CONE];
            int slots = 0;

            for (unsigned t = 0; t < count; t++) {
                if (track[t].sector == sector && track[t].slot >= 0)
                    slot_cycle[slots++] = cycle[t];
            }
            for (int a = 1; a < slots; a++) {
                for (int b = a; b > 0 && slot_cycle[b - 1] > slot_cycle[b]; b--) {
                    int swap = slot_cycle[b];
                    slot_cycle[b] = slot_cycle[b - 1];
                    slot_cycle[b - 1] = swap;
                }
            }
            for (unsigned t = 0; t < count; t++) {
                if (track[t].sector == sector && track[t].slot >= 0)
                    cycle[t] = slot_cycle[track[t].slot];
            }
        }

        for (unsigned t = 0; t < count; t++) {
            if ((track[t].sector >= 4) == (stream == 1))
                plan_put(plan, stream, track[t].word, cycle[t]);
        }
    }
}

/*
 * Eight seeds, one in the middle of each sector, with exactly nine cone tracks each: two hard ones in slots i and j,
 * six soft ones and one on the cone radius. The other four ranks are lone seeds far from every track. Slot i + 1
 * decides the eta sign of the cluster, so that every slot is used with both signs. The seed charge of each rank
 * changes from frame to frame and both hard tracks carry the other charge, so the best triplet counts only with its
 * own seed's charge, even when it is among the last triplets and the next event has already arrived.
 */
static void add_slot_frame(struct stimulus *stimulus, const int target_i[TTF_SEEDS], const int target_j[TTF_SEEDS])
{
    const struct ttf_config *config = &stimulus->config[0];
    int soft_max = 100;
    int hard_min = 200;
    int hard_max = (int)config->seed_pt_min - 1;

    for (int tries = 0; tries < TRIES; tries++) {
        struct placed_track track[TTF_EVENT_TRACKS];
        struct ttf_cycle cycles[FRAME_CAPACITY];
        struct frame_plan plan;
        struct ttf_frame frame;
        struct ttf_event_result result;
        struct ttf_replay replay;
        int sector_of_rank[TTF_SEEDS];
        int sector_order[TTF_SECTORS];
        int clusters = 0;
        int lone = 0;
        unsigned count = 0;
        int accepted = 1;

        for (int s = 0; s < TTF_SECTORS; s++)
            sector_order[s] = s;
        for (int s = TTF_SECTORS - 1; s > 0; s--) {
            int other = random_range(0, s);
            int swap = sector_order[s];
            sector_order[s] = sector_order[other];
            sector_order[other] = swap;
        }
        for (int k = 0; k < TTF_SEEDS; k++)
            sector_of_rank[k] = target_i[k] >= 0 ? sector_order[clusters++] : -1;
        if (clusters != SLOT_CLUSTERS)
            fatal("corners: %d slot clusters", clusters);
        for (int k = 0; k < TTF_SEEDS; k++) {
            if (target_i[k] < 0)
                sector_of_rank[k] = sector_order[lone++];
        }

        for (int k = 0; k < TTF_SEEDS; k++) {
            int sector = sector_of_rank[k];
            int pt = 2600 - 170 * k;
            int phi = sector * 512 + 256 + random_range(-30, 30);
            int eta = random_range(100, 1000);
            int z0 = random_range(-100, 100);
            unsigned charge = (good_frames(stimulus) + (unsigned)k) % 2;
            uint64_t seed;
            struct track_set edges;
            int soft_slot = 0;

            if (target_i[k] < 0) {
                /* Lone seed, in eta far from its sector's cluster */
                phi = sector * 512 + random_range(30, 480);
                eta = random_range(-1000, -700);
                track[count++] = (struct placed_track){make_track(pt, phi, eta, z0, charge), sector, -1};
                continue;
            }

            if ((target_i[k] + 1) % 2 == 0)
                eta = -eta;

            /* The seed is in every triplet, so a rounding tie in its E or pz shows in m^2 */
            {
                int odd = random_chance(50);

                if (!tie_track(pt - 80, pt + 80, eta > 0 ? 40 : -1400, eta > 0 ? 1400 : -40, odd, &pt, &eta))
                    tie_track(pt - 80, pt + 80, eta > 0 ? 40 : -1400, eta > 0 ? 1400 : -40, !odd, &pt, &eta);
            }
            seed = make_track(pt, phi, eta, z0, charge);
            track[count++] = (struct placed_track){seed, sector, -1};

            edges.count = 0;
            add_boundary_tracks(&edges, seed, config, 16, soft_max);
            for (int slot = 0; slot < SLOT_CONE; slot++) {
                int dphi;
                int deta;
                uint64_t word;

                if (slot == target_i[k] || slot == target_j[k]) {
                    disk_offset(config->cone_r2 / 4, &dphi, &deta);
                    word = offset_track(seed, random_range(hard_min, hard_max), dphi, deta,
                                        random_dz((int)config->dz_max - 2), !charge);
                } else if (soft_slot++ == 3) {
                    word = edges.word[0];
                } else {
                    disk_offset(config->cone_r2 - 400, &dphi, &deta);
                    word = offset_track(seed, random_range(16, soft_max), dphi, deta,
                                        random_dz((int)config->dz_max - 2), (unsigned)random_range(0, 1));
                }
                track[count++] = (struct placed_track){word, sector, slot};
            }
            for (unsigned e = 1; e < edges.count; e++)
                track[count++] = (struct placed_track){edges.word[e], sector, -1};
        }

        plan_start(&plan, TTF_EVENT_PERIOD);
        place_in_slot_order(&plan, track, count);
        plan_cycles(&plan, cycles, stimulus->junk);
        preview(stimulus, cycles, plan.length, &frame);
        if (frame.flags != TTF_FRAME_GOOD)
            fatal("corners: slot frame is not good");

        /* Every cluster seed keeps the planned triplet at the largest depth */
        ttf_event_list(&frame.event, config, TTF_CONE_DEPTH_MAX, &result);
        ttf_replay_event(&frame.event, &replay);
        for (int k = 0; k < TTF_SEEDS && accepted; k++) {
            struct ttf_tile_trace trace;
            const struct ttf_triplet *best;

            if (target_i[k] < 0)
                continue;
            ttf_tile(&result.seed[k], &replay, config, TTF_CONE_DEPTH_MAX, &trace);
            if (result.list[k] == TTF_NULL_WORD || trace.cone_tracks != SLOT_CONE || trace.best < 0) {
                accepted = 0;
                break;
            }
            best = &trace.triplet[trace.best];
            accepted = (int)best->i == target_i[k] && (int)best->j == target_j[k];
        }
        if (accepted) {
            append_cycles(stimulus, cycles, plan.length);
            return;
        }
    }
    fatal("corners: no slot frame found");
}

/* Pairs (s, s + 1) give every i and every j. Each event serves the eight ranks that still need most in its bank. */
static void add_slot_frames(struct stimulus *stimulus)
{
    uint8_t need[TTF_SEEDS][2][SLOT_PAIRS];
    unsigned remaining = TTF_SEEDS * 2 * SLOT_PAIRS;

    memset(need, 1, sizeof need);
    while (remaining > 0) {
        unsigned bank = good_frames(stimulus) % 2;
        int rank_order[TTF_SEEDS];
        int score[TTF_SEEDS];
        int target_i[TTF_SEEDS];
        int target_j[TTF_SEEDS];

        for (int k = 0; k < TTF_SEEDS; k++) {
            rank_order[k] = k;
            score[k] = 0;
            for (int s = 0; s < SLOT_PAIRS; s++)
                score[k] += need[k][bank][s];
            target_i[k] = -1;
            target_j[k] = -1;
        }
        for (int k = TTF_SEEDS - 1; k > 0; k--) {
            int other = random_range(0, k);
            int swap = rank_order[k];
            rank_order[k] = rank_order[other];
            rank_order[other] = swap;
        }
        for (int a = 1; a < TTF_SEEDS; a++) {
            for (int b = a; b > 0 && score[rank_order[b - 1]] < score[rank_order[b]]; b--) {
                int swap = rank_order[b];
                rank_order[b] = rank_order[b - 1];
                rank_order[b - 1] = swap;
            }
        }

        for (int c = 0; c < SLOT_CLUSTERS; c++) {
            int k = rank_order[c];
            int s = random_range(0, SLOT_PAIRS - 1);

            for (int step = 0; step < SLOT_PAIRS && !need[k][bank][s]; step++)
                s = (s + 1) % SLOT_PAIRS;
            if (need[k][bank][s]) {
                need[k][bank][s] = 0;
                remaining--;
            }
            target_i[k] = s;
            target_j[k] = s + 1;
        }
        add_slot_frame(stimulus, target_i, target_j);
    }
}

/* HEAVY TRIPLETS AND STALE STATE */

/* A phi bin and pT within the ranges whose px or py product rounds from an exact tie of the given parity */
static int transverse_tie(int bin_low, int bin_high, int pt_low, int pt_high, int odd, int *bin, int *pt)
{
    for (int candidate_bin = bin_low; candidate_bin <= bin_high; candidate_bin++) {
        for (int candidate_pt = pt_low; candidate_pt <= pt_high; candidate_pt++) {
            int64_t cos_product = (int64_t)candidate_pt * ttf_cos_table[candidate_bin & 0xff];
            int64_t sin_product = (int64_t)candidate_pt * ttf_sin_table[candidate_bin & 0xff];

            if (exact_tie(cos_product, 16, odd) || exact_tie(sin_product, 16, odd)) {
                *bin = candidate_bin;
                *pt = candidate_pt;
                return 1;
            }
        }
    }
    return 0;
}

/* One LSB more or less in px or py of the triplet around the seed changes the candidate word */
static int heavy_tie_shows(const struct track_set *set, const struct ttf_seed *seed, uint64_t word)
{
    struct ttf_vector sum = {0, 0, 0, 0};
    unsigned tracks = 0;

    for (unsigned t = 0; t < set->count; t++) {
        struct ttf_vector vector;

        if (ttf_delta_r2(set->word[t], seed->track) > 400)
            continue;
        ttf_fourvec(set->word[t], &vector);
        sum.e += vector.e;
        sum.px += vector.px;
        sum.py += vector.py;
        sum.pz += vector.pz;
        tracks++;
    }
    if (tracks != 3)
        return 0;
    for (int component = 0; component < 2; component++) {
        for (int step = -1; step <= 1; step += 2) {
            struct ttf_vector moved = sum;
            uint32_t m2;
            uint32_t pt2;

            if (component == 0)
                moved.px += step;
            else
                moved.py += step;
            if (ttf_mass(&moved, &m2, &pt2))
                return 0;
            if (ttf_candidate_word(0, 0, 0, 0, pt2, m2) << 26 == word << 26)
                return 0;
        }
    }
    return 1;
}

/*
 * Four clusters of three collinear tracks near eta 0 with pT^2 of 2^31 or more and E below 2^16, under lone seeds
 * that move the leading tracks to other ranks. One track of each cluster has a px or py that rounds from an exact
 * tie, which at these pT needs a cos or sin entry with the right number of trailing zero bits.
 */
static void add_heavy_frame(struct stimulus *stimulus, int lone, int odd)
{
    const struct ttf_config *config = &stimulus->config[0];
    struct track_set set;
    struct frame_plan plan;
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct ttf_frame frame;
    struct ttf_event_result result;
    int rank = lone;

    set.count = 0;
    for (int k = 0; k < lone; k++)
        set_add(&set, make_track(32000 - 1500 * k, k * 1024 + random_range(100, 900), random_range(1300, 1600),
                                 random_range(-100, 100), (unsigned)random_range(0, 1)));
    for (int c = 0; c < 4; c++) {
        int bin = c * 64 + random_range(0, 40);
        int eta = random_range(-40, 23) / 16 * 16 + 4;
        int z0 = random_range(-100, 100);
        unsigned charge = (unsigned)random_range(0, 1);
        int tied;
        int tied_pt = 0;

        for (tied = 0; tied < 3; tied++) {
            int base = 21800 - 600 * (3 * c + tied);

            if (transverse_tie(c * 64, c * 64 + 50, base - 280, base + 280, odd, &bin, &tied_pt))
                break;
        }
        if (tied == 3)
            fatal("corners: no transverse rounding tie for heavy cluster %d", c);
        for (int t = 0; t < 3; t++) {
            int pt = t == tied ? tied_pt : 21800 - 600 * (3 * c + t) - random_range(0, 50);

            set_add(&set, make_track(pt, bin * 16 + random_range(0, 15), eta + random_range(0, 8),
                                     z0 + random_range(-3, 3), t == 1 ? !charge : charge));
        }
    }
    set_shuffle(&set);
    plan_start(&plan, TTF_EVENT_PERIOD);
    plan_add_set(&plan, &set);
    plan_cycles(&plan, cycles, stimulus->junk);
    preview(stimulus, cycles, plan.length, &frame);
    if (frame.flags != TTF_FRAME_GOOD)
        fatal("corners: heavy frame is not good");

    ttf_event_list(&frame.event, config, TTF_CONE_DEPTH_MAX, &result);
    for (int c = 0; c < 4 && rank < TTF_SEEDS; c++, rank += 3) {
        if (!((result.list[rank] >> 37) & 1))
            fatal("corners: heavy candidate of rank %d has pT^2 below 2^31", rank);
        if (!heavy_tie_shows(&set, &result.seed[rank], result.list[rank]))
            fatal("corners: a rounding error in heavy cluster %d would not show", c);
    }
    append_cycles(stimulus, cycles, plan.length);
}

/*
 * A seed at the origin of phi, eta and z0 whose neighbours all carry its charge, so it has no candidate. Empty slots
 * are replayed as zero words, which lie on the origin with charge 0, so one taken as a track would give a candidate.
 * Lone seeds above it set its rank, and most slots of both lanes are empty.
 */
static void add_origin_frame(struct stimulus *stimulus, int rank)
{
    struct track_set set;
    struct frame_plan plan;
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct ttf_frame frame;
    struct ttf_event_result result;
    struct ttf_replay replay;
    int seed_pt = 3000 - 150 * rank;

    set.count = 0;
    for (int k = 0; k < rank; k++)
        set_add(&set, make_track(3200 + 150 * k, 1024 + 256 * k + random_range(0, 60), random_chance(50) ? 1500 : -1500,
                                 random_range(-100, 100), (unsigned)random_range(0, 1)));
    set_add(&set, make_track(seed_pt, random_range(30, 50), random_range(0, 8), random_range(-2, 2), 1));
    for (int k = 0; k < 3; k++)
        set_add(&set, make_track(random_range(100, 390), random_range(10, 120), random_range(-60, 60),
                                 random_range(-5, 5), 1));
    plan_start(&plan, TTF_EVENT_PERIOD);
    plan_add_set(&plan, &set);
    plan_cycles(&plan, cycles, stimulus->junk);
    preview(stimulus, cycles, plan.length, &frame);
    if (frame.flags != TTF_FRAME_GOOD)
        fatal("corners: origin frame is not good");

    /* The seed with every empty slot taken as a zero word must give a candidate */
    ttf_event_list(&frame.event, &stimulus->config[0], TTF_CONE_DEPTH_MAX, &result);
    ttf_replay_event(&frame.event, &replay);
    for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
        for (unsigned lane = 0; lane < 2; lane++)
            replay.valid[pair][lane] = 1;
    }
    if (result.list[rank] != TTF_NULL_WORD || ttf_track_pt(result.seed[rank].track) != (unsigned)seed_pt
        || ttf_tile(&result.seed[rank], &replay, &stimulus->config[0], TTF_CONE_DEPTH_MAX, 0) == TTF_NULL_WORD)
        fatal("corners: origin frame for rank %d does not work", rank);
    append_cycles(stimulus, cycles, plan.length);
}

/*
 * Twelve seeds near the ends of the eta range, each with two soft neighbours, so that E^2 and pz^2 of their only
 * triplet saturate while px^2 and py^2 do not. m^2 then reads 0 and passes a window that starts at 0, and only the
 * saturation flag stops the triplet.
 */
static void add_saturated_frame(struct stimulus *stimulus)
{
    const struct ttf_config *config = &stimulus->config[0];
    struct track_set set;
    struct frame_plan plan;
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct ttf_frame frame;
    struct ttf_event_result result;
    struct ttf_replay replay;

    set.count = 0;
    for (int k = 0; k < TTF_SEEDS; k++) {
        int phi = k * 341 + random_range(20, 60);
        int eta = k % 2 ? random_range(2033, 2040) : random_range(-2047, -2041);
        int z0 = random_range(-100, 100);
        unsigned charge = (unsigned)random_range(0, 1);

        set_add(&set, make_track(7200 - 100 * k, phi, eta, z0, charge));
        set_add(&set, make_track(random_range(300, 399), phi + random_range(-10, 10), eta + random_range(0, 6), z0 + 1,
                                 !charge));
        set_add(&set, make_track(random_range(300, 399), phi + random_range(-10, 10), eta + random_range(0, 6), z0 - 1,
                                 (unsigned)random_range(0, 1)));
    }
    set_shuffle(&set);
    plan_start(&plan, TTF_EVENT_PERIOD);
    plan_add_set(&plan, &set);
    plan_cycles(&plan, cycles, stimulus->junk);
    preview(stimulus, cycles, plan.length, &frame);
    if (frame.flags != TTF_FRAME_GOOD)
        fatal("corners: saturated frame is not good");

    ttf_event_list(&frame.event, config, TTF_CONE_DEPTH_MAX, &result);
    ttf_replay_event(&frame.event, &replay);
    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        struct ttf_tile_trace trace;
        const struct ttf_triplet *triplet;

        ttf_tile(&result.seed[k], &replay, config, TTF_CONE_DEPTH_MAX, &trace);
        triplet = &trace.triplet[0];
        if (result.candidate[k] != TTF_NULL_WORD || trace.neighbours != 2 || !triplet->counts || !triplet->saturated
            || triplet->m2 > config->m2_max || triplet->pt2 < config->pt2_min)
            fatal("corners: saturated cluster of rank %u does not work", k);
    }
    append_cycles(stimulus, cycles, plan.length);
}

static void copy_last_frame(const struct stimulus *stimulus, struct ttf_cycle cycles[TTF_EVENT_PERIOD])
{
    memcpy(cycles, &stimulus->cycle[stimulus->cycles - TTF_EVENT_PERIOD], TTF_EVENT_PERIOD * sizeof cycles[0]);
}

static void add_copied_frame(struct stimulus *stimulus, const struct ttf_cycle cycles[TTF_EVENT_PERIOD],
                             struct ttf_frame *frame)
{
    preview(stimulus, cycles, TTF_EVENT_PERIOD, frame);
    if (frame->flags != TTF_FRAME_GOOD)
        fatal("corners: copied frame is not good");
    append_cycles(stimulus, cycles, TTF_EVENT_PERIOD);
}

/*
 * An earlier frame again with each seed and its first cone track only. It comes two frames after the earlier one,
 * so the same neighbour-list bank still holds the other cone tracks of each seed in its empty slots. Each of those
 * would make a triplet with the first neighbour if its slot were taken as filled.
 */
static void add_thinned_frame(struct stimulus *stimulus, const struct ttf_cycle earlier[TTF_EVENT_PERIOD],
                              const struct ttf_event *earlier_event, unsigned *shown)
{
    const struct ttf_config *config = &stimulus->config[0];
    struct ttf_cycle cycles[TTF_EVENT_PERIOD];
    struct ttf_seed seeds[TTF_SEEDS];
    struct ttf_seed thinned_seeds[TTF_SEEDS];
    struct ttf_replay earlier_replay;
    struct ttf_replay replay;
    struct ttf_frame frame;
    unsigned taken[TTF_SEEDS] = {0};

    ttf_sort_seeds(earlier_event, config->seed_pt_min, config->seed_quality_cut, seeds);
    memcpy(cycles, earlier, sizeof cycles);
    for (unsigned n = 0; n < TTF_EVENT_PERIOD; n++) {
        int *valid[2] = {&cycles[n].a_valid, &cycles[n].b_valid};
        uint64_t word[2] = {cycles[n].a_data, cycles[n].b_data};

        for (unsigned lane = 0; lane < 2; lane++) {
            int keep = 1;

            if (!*valid[lane] || ttf_track_pt(word[lane]) >= config->seed_pt_min)
                continue;
            for (unsigned k = 0; k < TTF_SEEDS && seeds[k].valid; k++) {
                if (ttf_delta_r2(word[lane], seeds[k].track) <= config->annulus_r2)
                    keep &= ttf_delta_r2(word[lane], seeds[k].track) <= config->cone_r2 && taken[k]++ == 0;
            }
            *valid[lane] = keep;
        }
    }
    add_copied_frame(stimulus, cycles, &frame);

    /* Every cluster seed with its old slot s taken as filled gives a candidate of its own */
    ttf_sort_seeds(&frame.event, config->seed_pt_min, config->seed_quality_cut, thinned_seeds);
    ttf_replay_event(earlier_event, &earlier_replay);
    ttf_replay_event(&frame.event, &replay);
    for (unsigned k = 0; k < TTF_SEEDS && seeds[k].valid; k++) {
        struct ttf_tile_trace old_trace;
        struct ttf_tile_trace trace;

        if (thinned_seeds[k].track != seeds[k].track)
            fatal("corners: thinned frame changed the seed of rank %u", k);
        ttf_tile(&seeds[k], &earlier_replay, config, TTF_CONE_DEPTH_MAX, &old_trace);
        ttf_tile(&thinned_seeds[k], &replay, config, TTF_CONE_DEPTH_MAX, &trace);
        if (old_trace.neighbours < 2 || trace.neighbours != 1)
            continue;
        for (unsigned s = 1; s < old_trace.neighbours; s++) {
            uint64_t triplet[3] = {seeds[k].track, trace.neighbour[0], old_trace.neighbour[s]};
            unsigned charges = ttf_track_charge(triplet[0]) + ttf_track_charge(triplet[1])
                               + ttf_track_charge(triplet[2]);
            uint32_t m2;
            uint32_t pt2;

            if (charges != 0 && charges != 3 && triplet_values(triplet, &m2, &pt2)
                && inside_window(m2, config->m2_min, config->m2_max)
                && inside_window(pt2, config->pt2_min, config->pt2_max))
                shown[k] |= 1u << s;
        }
    }
}

/*
 * The previous event again with every seed but the first below the threshold. The sorter still holds the old
 * seeds in its empty ranks, and each of them sits on a cluster, so a tile that took one would find a candidate.
 */
static void add_demoted_frame(struct stimulus *stimulus, const struct ttf_event *previous)
{
    const struct ttf_config *config = &stimulus->config[0];
    struct ttf_cycle cycles[TTF_EVENT_PERIOD];
    struct ttf_seed old_seeds[TTF_SEEDS];
    struct ttf_replay replay;
    struct ttf_frame frame;
    unsigned top_pt = 0;
    unsigned shown = 0;

    copy_last_frame(stimulus, cycles);
    for (unsigned n = 0; n < TTF_EVENT_PERIOD; n++) {
        if (cycles[n].a_valid && ttf_track_pt(cycles[n].a_data) > top_pt)
            top_pt = ttf_track_pt(cycles[n].a_data);
        if (cycles[n].b_valid && ttf_track_pt(cycles[n].b_data) > top_pt)
            top_pt = ttf_track_pt(cycles[n].b_data);
    }
    for (unsigned n = 0; n < TTF_EVENT_PERIOD; n++) {
        uint64_t *word[2] = {cycles[n].a_valid ? &cycles[n].a_data : 0, cycles[n].b_valid ? &cycles[n].b_data : 0};

        for (unsigned lane = 0; lane < 2; lane++) {
            unsigned pt = word[lane] ? ttf_track_pt(*word[lane]) : 0;

            if (pt >= config->seed_pt_min && pt != top_pt)
                *word[lane] = (*word[lane] & ~UINT64_C(0x7fff))
                              | (config->seed_pt_min - 1 - (unsigned)random_range(0, 40));
        }
    }
    add_copied_frame(stimulus, cycles, &frame);

    /* Each empty rank would take the previous seed one rank above it */
    ttf_sort_seeds(previous, config->seed_pt_min, config->seed_quality_cut, old_seeds);
    ttf_replay_event(&frame.event, &replay);
    for (unsigned k = 1; k < TTF_SEEDS; k++)
        shown += ttf_tile(&old_seeds[k - 1], &replay, config, TTF_CONE_DEPTH_MAX, 0) != TTF_NULL_WORD;
    if (shown < 4)
        fatal("corners: only %u old seeds would give a candidate", shown);
}

/*
 * An event eight frames on, so in the same memory slot, with the first few tracks of each sector only. The slots
 * beyond each count still hold the tracks of that earlier event, on the same clusters.
 */
static void add_sparse_frame(struct stimulus *stimulus, const struct ttf_cycle earlier[TTF_EVENT_PERIOD],
                             const struct ttf_event *earlier_event)
{
    struct ttf_cycle cycles[TTF_EVENT_PERIOD];
    unsigned kept[TTF_SECTORS];
    unsigned limit[TTF_SECTORS];
    struct ttf_frame frame;
    struct ttf_replay replay;
    struct ttf_replay stale;
    struct ttf_event_result result;
    unsigned shown = 0;

    memcpy(cycles, earlier, sizeof cycles);
    for (unsigned s = 0; s < TTF_SECTORS; s++) {
        kept[s] = 0;
        limit[s] = (unsigned)random_range(1, 4);
    }
    for (unsigned n = 0; n < TTF_EVENT_PERIOD; n++) {
        int *valid[2] = {&cycles[n].a_valid, &cycles[n].b_valid};
        uint64_t word[2] = {cycles[n].a_data, cycles[n].b_data};

        /* Seeds stay, so that the list has candidates to change */
        for (unsigned lane = 0; lane < 2; lane++) {
            unsigned sector = ttf_track_sector(word[lane]);

            if (*valid[lane] && ttf_track_pt(word[lane]) < stimulus->config[0].seed_pt_min
                && kept[sector]++ >= limit[sector])
                *valid[lane] = 0;
        }
    }
    add_copied_frame(stimulus, cycles, &frame);

    /* The same seeds with the stale words taken as tracks must give another list */
    ttf_event_list(&frame.event, &stimulus->config[0], TTF_CONE_DEPTH_MAX, &result);
    ttf_replay_event(&frame.event, &replay);
    ttf_replay_event(earlier_event, &stale);
    for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
        for (unsigned lane = 0; lane < 2; lane++) {
            if (!replay.valid[pair][lane]) {
                replay.valid[pair][lane] = stale.valid[pair][lane];
                replay.word[pair][lane] = stale.word[pair][lane];
            }
        }
    }
    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        if (result.seed[k].valid)
            shown += ttf_tile(&result.seed[k], &replay, &stimulus->config[0], TTF_CONE_DEPTH_MAX, 0)
                     != result.candidate[k];
    }
    if (shown < 4)
        fatal("corners: stale words would change only %u candidates", shown);
}

static void corners_case(const char *root, int depth)
{
    struct stimulus stimulus;
    unsigned stale_shown;
    struct ttf_config config = corners_config();

    random_seed(5);
    stimulus_start(&stimulus, "corners", 1);
    stimulus_config(&stimulus, &config, 0);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);

    add_corner_frame(&stimulus, full_layout, 0x001, "full event");
    add_empty_frame(&stimulus);
    add_corner_frame(&stimulus, stream_a_layout, 0x001, "stream A only");
    add_corner_frame(&stimulus, ties_layout, 0xfff, "pT ties");
    add_corner_frame(&stimulus, wrap_layout, 0x001, "phi wrap");
    add_corner_frame(&stimulus, saturation_layout, 0x000, "saturation");
    add_corner_frame(&stimulus, few_seeds_layout, 0x006, "few seeds");
    add_corner_frame(&stimulus, rank_slot_layout, 0xc00, "ranks 10 and 11 in slot 0");
    add_corner_frame(&stimulus, rank_slot_layout, 0xc00, "ranks 10 and 11 in slot 0");
    add_corner_frame(&stimulus, dropped_tracks_layout, 0x003, "dropped tracks");
    add_corner_frame(&stimulus, dense_full_layout, 0x001, "dense full event");
    add_corner_frame(&stimulus, extremes_layout, 0x000, "extremes");
    add_corner_frame(&stimulus, physics_layout, 0x001, "physics event");
    add_empty_frame(&stimulus);
    add_corner_frame(&stimulus, full_layout, 0x001, "full event");
    add_corner_frame(&stimulus, physics_layout, 0x001, "physics event");
    add_slot_frames(&stimulus);

    /* Old seeds and old words must never come back */
    {
        struct ttf_cycle earlier[TTF_EVENT_PERIOD];
        struct ttf_event earlier_event = stimulus.frame[stimulus.frames - 1].event;

        copy_last_frame(&stimulus, earlier);
        add_demoted_frame(&stimulus, &earlier_event);
        for (int heavy = 0; heavy < 6; heavy++)
            add_heavy_frame(&stimulus, heavy % 3, heavy / 3);
        add_sparse_frame(&stimulus, earlier, &earlier_event);
    }
    for (int rank = 0; rank < TTF_SEEDS; rank++)
        add_origin_frame(&stimulus, rank);
    add_saturated_frame(&stimulus);

    /* Empty neighbour slots must stay empty, in both banks */
    {
        static const int lone_from[6] = {8, 0, 0, 8, 4, 4};
        unsigned shown[2][TTF_SEEDS] = {{0}};
        unsigned covered = 0;

        for (int pass = 0; pass < 3; pass++) {
            struct ttf_cycle dense[2][TTF_EVENT_PERIOD];
            struct ttf_event dense_event[2];
            unsigned bank[2];

            for (int f = 0; f < 2; f++) {
                int target_i[TTF_SEEDS];
                int target_j[TTF_SEEDS];

                for (int k = 0; k < TTF_SEEDS; k++) {
                    int lone = k >= lone_from[2 * pass + f] && k < lone_from[2 * pass + f] + 4;

                    target_i[k] = lone ? -1 : random_range(0, SLOT_PAIRS - 1);
                    target_j[k] = lone ? -1 : random_range(target_i[k] + 1, SLOT_PAIRS);
                }
                bank[f] = good_frames(&stimulus) % 2;
                add_slot_frame(&stimulus, target_i, target_j);
                copy_last_frame(&stimulus, dense[f]);
                dense_event[f] = stimulus.frame[stimulus.frames - 1].event;
            }
            for (int f = 0; f < 2; f++)
                add_thinned_frame(&stimulus, dense[f], &dense_event[f], shown[bank[f]]);
        }
        for (unsigned b = 0; b < 2; b++) {
            for (unsigned k = 0; k < TTF_SEEDS; k++) {
                for (unsigned s = 1; s < TTF_NEIGHBOURS_MAX; s++)
                    covered += (shown[b][k] >> s) & 1;
            }
        }
        stale_shown = covered;
    }

    write_case(&stimulus, root, depth);
    printf("%-9s   %u of %u stale neighbour slots of the twelve tiles in both banks would show\n", "", stale_shown,
           2 * TTF_SEEDS * (TTF_NEIGHBOURS_MAX - 1));
    stimulus_free(&stimulus);
}

/* HAND-OVER */

/*
 * The two window configurations of the hand-over case pass triplets whose pT sums lie near these values, in
 * 1/32 GeV. Every other counting triplet of a cluster falls between or below them. The annulus differs, so that a
 * candidate word shows which configuration gave its isolation sum.
 */
#define HANDOVER_LOW_SUM 4500
#define HANDOVER_HIGH_SUM 7100
#define HANDOVER_SEED_PT 3300
#define HANDOVER_UPDATES 3
#define HANDOVER_LATE_TRIPLETS 8

/* The second pair of configurations widens each window by 20, so that no two ring words are equal. */
static struct ttf_config handover_config(int high, int variant)
{
    int sum = high ? HANDOVER_HIGH_SUM : HANDOVER_LOW_SUM;
    uint32_t low = (uint32_t)(sum - 200 - 20 * variant);
    uint32_t top = (uint32_t)(sum + 200 + 20 * variant);

    return make_config(HANDOVER_SEED_PT - 350, 100, high ? 180 : 200, 16, 150, 0, 0xffffffffu, low * low, top * top);
}

/* Centres of the eta bins 96 to 127 and -128 to -97, three bins a cluster */
static int handover_eta_bin(unsigned step)
{
    unsigned count = 22;
    unsigned index = step % count;

    if (index < 10)
        return 97 + 3 * (int)index;
    if (index == 10)
        return 126;
    if (index < 21)
        return -127 + 3 * ((int)index - 11);
    return -98;
}

/* Candidate word of a tile that cuts its triplets from `late` on with the newer windows */
static uint64_t handover_fault_word(const struct ttf_tile_trace *older, const struct ttf_tile_trace *newer,
                                    unsigned late)
{
    const struct ttf_triplet *best = 0;

    for (unsigned t = 0; t < older->triplets; t++) {
        const struct ttf_triplet *triplet = t >= late ? &newer->triplet[t] : &older->triplet[t];

        if (triplet->passes && (!best || triplet->pt2 > best->pt2))
            best = triplet;
    }
    if (!best)
        return TTF_NULL_WORD;
    return ttf_candidate_word(best->charge, best->i, best->j, older->isolation, best->pt2, best->m2);
}

/*
 * Eight cluster seeds with exactly nine cone tracks, of which four are hard: slots 0 and 1 make a triplet in the
 * lower window and slots 7 and 8 one in the higher window. A tile that cuts any of its last eight triplets with the
 * next event's windows then sends a word that neither configuration gives. After the higher window that word is
 * null, and after the lower one it carries the older isolation sum. The four other ranks have three tracks at large
 * eta, so that every cosh and sinh entry is read and checked.
 */
static void add_handover_frame(struct stimulus *stimulus, const struct ttf_config *older,
                               const struct ttf_config *newer, const int cluster_rank[TTF_SEEDS], unsigned sweep)
{
    const struct ttf_config *low_config = older->pt2_min < newer->pt2_min ? older : newer;
    int last_slot = TTF_NEIGHBOURS_MAX - 1;

    for (int tries = 0; tries < TRIES; tries++) {
        struct placed_track track[TTF_EVENT_TRACKS];
        struct ttf_cycle cycles[FRAME_CAPACITY];
        struct frame_plan plan;
        struct ttf_frame frame;
        struct ttf_event_result older_result;
        struct ttf_event_result newer_result;
        struct ttf_event_result low_result;
        struct ttf_replay replay;
        int sector_order[TTF_SECTORS];
        int clusters = 0;
        int others = 0;
        unsigned count = 0;
        int accepted = 1;

        for (int s = 0; s < TTF_SECTORS; s++)
            sector_order[s] = s;
        for (int s = TTF_SECTORS - 1; s > 0; s--) {
            int other = random_range(0, s);
            int swap = sector_order[s];
            sector_order[s] = sector_order[other];
            sector_order[other] = swap;
        }

        for (int k = 0; k < TTF_SEEDS; k++) {
            int pt = HANDOVER_SEED_PT - 20 * k;
            int z0 = random_range(-100, 100);
            unsigned charge = (good_frames(stimulus) + (unsigned)k) % 2;
            uint64_t seed;
            int dphi;
            int deta;

            if (!cluster_rank[k]) {
                int sector = sector_order[others++];
                int bin = handover_eta_bin(k == 0 ? sweep : (unsigned)random_range(0, 21));
                int side = random_chance(50) ? -1 : 1;
                int neighbour_pt = (HANDOVER_LOW_SUM - pt) / 2;

                seed = make_track(pt, sector * 512 + random_range(30, 480), 16 * bin + random_range(4, 11), z0,
                                  charge);
                track[count++] = (struct placed_track){seed, sector, -1};
                track[count++] = (struct placed_track){
                    offset_track(seed, neighbour_pt, random_range(-10, 10), side * 16, random_dz(4), !charge), sector,
                    -1};
                track[count++] = (struct placed_track){
                    offset_track(seed, neighbour_pt, random_range(-10, 10), -side * 16, random_dz(4), charge), sector,
                    -1};
                continue;
            }

            {
                int sector = sector_order[clusters++];
                int eta = random_range(100, 1000) * (random_chance(50) ? 1 : -1);
                int early_pt = (HANDOVER_LOW_SUM - pt) / 2;
                int late_pt = (HANDOVER_HIGH_SUM - pt) / 2;

                seed = make_track(pt, sector * 512 + 256 + random_range(-30, 30), eta, z0, charge);
                track[count++] = (struct placed_track){seed, sector, -1};
                for (int slot = 0; slot <= last_slot; slot++) {
                    uint64_t word;

                    if (slot == 0 || slot == 1 || slot == last_slot - 1 || slot == last_slot) {
                        int hard_pt = slot <= 1 ? early_pt : late_pt;
                        unsigned hard_charge = slot == 0 || slot == last_slot ? !charge : charge;

                        disk_offset(older->cone_r2 / 4, &dphi, &deta);
                        word = offset_track(seed, hard_pt + random_range(-20, 20), dphi, deta,
                                            random_dz((int)older->dz_max - 2), hard_charge);
                    } else {
                        disk_offset(older->cone_r2 - 400, &dphi, &deta);
                        word = offset_track(seed, random_range(16, 100), dphi, deta,
                                            random_dz((int)older->dz_max - 2), charge);
                    }
                    track[count++] = (struct placed_track){word, sector, slot};
                }

                /* One annulus track in both annuli and one in the wider only */
                ring_offset(older->cone_r2, 180 * 180, &dphi, &deta);
                track[count++] = (struct placed_track){
                    offset_track(seed, random_range(16, 100), dphi, deta, random_dz((int)older->dz_max), charge),
                    sector, -1};
                ring_offset(180 * 180, 200 * 200, &dphi, &deta);
                track[count++] = (struct placed_track){
                    offset_track(seed, random_range(16, 100), dphi, deta, random_dz((int)older->dz_max), charge),
                    sector, -1};
            }
        }
        if (clusters != SLOT_CLUSTERS)
            fatal("handover: %d cluster seeds", clusters);

        plan_start(&plan, TTF_EVENT_PERIOD);
        place_in_slot_order(&plan, track, count);
        plan_cycles(&plan, cycles, stimulus->junk);
        preview(stimulus, cycles, plan.length, &frame);
        if (frame.flags != TTF_FRAME_GOOD)
            fatal("handover: frame is not good");

        ttf_event_list(&frame.event, older, TTF_CONE_DEPTH_MAX, &older_result);
        ttf_event_list(&frame.event, newer, TTF_CONE_DEPTH_MAX, &newer_result);
        ttf_event_list(&frame.event, low_config, TTF_CONE_DEPTH_MAX, &low_result);
        ttf_replay_event(&frame.event, &replay);
        for (int k = 0; k < TTF_SEEDS && accepted; k++) {
            struct ttf_tile_trace older_trace;
            struct ttf_tile_trace newer_trace;
            uint64_t older_word = older_result.list[k];
            uint64_t newer_word = newer_result.list[k];
            uint64_t fault_word;

            if (!cluster_rank[k]) {
                accepted = low_result.list[k] != TTF_NULL_WORD;
                continue;
            }
            ttf_tile(&older_result.seed[k], &replay, older, TTF_CONE_DEPTH_MAX, &older_trace);
            ttf_tile(&newer_result.seed[k], &replay, newer, TTF_CONE_DEPTH_MAX, &newer_trace);
            accepted = older_trace.cone_tracks == TTF_NEIGHBOURS_MAX && older_word != TTF_NULL_WORD
                && newer_word != TTF_NULL_WORD && older_word == older_result.candidate[k]
                && newer_word == newer_result.candidate[k];
            for (unsigned late = 1; late <= HANDOVER_LATE_TRIPLETS && accepted; late++) {
                fault_word = handover_fault_word(&older_trace, &newer_trace, older_trace.triplets - late);
                accepted = fault_word != older_word && fault_word != newer_word;
            }
        }
        if (accepted) {
            append_cycles(stimulus, cycles, plan.length);
            return;
        }
    }
    fatal("handover: no frame found");
}

/*
 * Window updates alternate between the two configurations, the lower one first. The frames up to each update's end
 * are built for that change, and each change gives eight ranks a cluster, so that every rank meets two changes.
 */
static void handover_case(const char *root, int depth)
{
    static const unsigned cluster_masks[HANDOVER_UPDATES + 1] = {0x0ff, 0xf0f, 0xff0, 0x0ff};
    struct stimulus stimulus;
    unsigned sweep = 0;

    random_seed(7);
    stimulus_start(&stimulus, "handover", 0);
    for (unsigned c = 0; c <= HANDOVER_UPDATES; c++) {
        struct ttf_config config = handover_config(c % 2 == 1, (int)c / 2);

        stimulus_config(&stimulus, &config, c == 0 ? 0 : 8 * TTF_EVENT_PERIOD + (c - 1) * CONFIG_SPACING);
    }

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    while (stimulus.cycles < stimulus.apply_cycle[HANDOVER_UPDATES] + CONFIG_SETTLE_LATE + 8 * TTF_EVENT_PERIOD) {
        uint32_t end = (uint32_t)stimulus.cycles + TTF_EVENT_PERIOD - 1;
        unsigned change = 0;
        int cluster_rank[TTF_SEEDS];
        unsigned newer;

        while (change < HANDOVER_UPDATES && end >= stimulus.apply_cycle[change + 1] + CONFIG_SETTLE_LATE)
            change++;
        newer = change < HANDOVER_UPDATES ? change + 1 : change - 1;
        for (int k = 0; k < TTF_SEEDS; k++)
            cluster_rank[k] = (cluster_masks[change] >> k) & 1;
        add_handover_frame(&stimulus, &stimulus.config[change], &stimulus.config[newer], cluster_rank, sweep);
        expect_flags(&stimulus, TTF_FRAME_GOOD);
        sweep += !cluster_rank[0];
    }

    write_case(&stimulus, root, depth);
    stimulus_free(&stimulus);
}

/* FULL SECTORS */

#define SECTOR_FULL_FRAMES 24
#define TRACK_MASK ((UINT64_C(1) << 54) - 1)

enum { FOLLOW_DROPPED, FOLLOW_WRONG_STREAM, FOLLOW_IDLE, FOLLOW_KINDS };

static uint64_t loose_track(unsigned sector, int pt_max)
{
    return make_track(random_range(GEV, pt_max), (int)sector * 512 + random_range(0, 511), random_range(-1600, 1600),
                      random_range(-200, 200), (unsigned)random_range(0, 1));
}

/* Track in the sector, outside the seed's cone */
static uint64_t sector_track(unsigned sector, uint64_t seed, const struct ttf_config *config, int pt_max)
{
    for (;;) {
        uint64_t word = loose_track(sector, pt_max);

        if (ttf_delta_r2(word, seed) > config->cone_r2)
            return word;
    }
}

/*
 * Replay of a frame whose memories also took every word that was not accepted. Such a word is written to the sector
 * that its bits [25:24] name on its stream, at that sector's count, which wraps to index 0 once the sector is full.
 * With sector >= 0 only that sector is overwritten. The kind of the last word that overwrote each sector goes to kind.
 */
static void stray_write_replay(const struct ttf_cycle *cycles, unsigned length, const struct ttf_event *event,
                               int sector, struct ttf_replay *replay, int kind[TTF_SECTORS])
{
    struct ttf_event written = *event;
    unsigned count[TTF_SECTORS] = {0};

    for (unsigned s = 0; s < TTF_SECTORS; s++)
        kind[s] = -1;

    for (unsigned n = 0; n < length; n++) {
        for (unsigned stream = 0; stream < 2; stream++) {
            int valid = stream ? cycles[n].b_valid : cycles[n].a_valid;
            uint64_t word = (stream ? cycles[n].b_data : cycles[n].a_data) & TRACK_MASK;
            int right_stream = (ttf_track_sector(word) >= 4) == (stream == 1);
            unsigned target = 4 * stream + (unsigned)((word >> 24) & 3);

            if (valid && right_stream && count[target] < TTF_SECTOR_DEPTH) {
                count[target]++;
                continue;
            }
            if (count[target] < TTF_SECTOR_DEPTH || (sector >= 0 && target != (unsigned)sector))
                continue;
            written.track[target][0] = word;
            kind[target] = !valid ? FOLLOW_IDLE : (right_stream ? FOLLOW_DROPPED : FOLLOW_WRONG_STREAM);
        }
    }

    for (unsigned s = 0; s < TTF_SECTORS; s++) {
        if (count[s] != event->count[s])
            fatal("sector_full: sector %u holds %u tracks, the model says %u", s, count[s], event->count[s]);
    }
    ttf_replay_event(&written, replay);
}

/* The sorter sees the accepted tracks, so only the replay changes */
static void stray_write_list(const struct ttf_event *event, const struct ttf_replay *replay,
                             const struct ttf_config *config, int depth, uint64_t list[TTF_SEEDS])
{
    struct ttf_seed seed[TTF_SEEDS];
    uint64_t candidate[TTF_SEEDS];

    ttf_sort_seeds(event, config->seed_pt_min, config->seed_quality_cut, seed);
    for (unsigned k = 0; k < TTF_SEEDS; k++)
        candidate[k] = ttf_tile(&seed[k], replay, config, depth, 0);
    ttf_overlap(seed, candidate, config->overlap_r2, list);
}

/*
 * Three sectors of each stream are filled, each with a seed whose best triplet uses the sector's first track. After
 * its sixteenth track each full sector gets one or two more words: tracks beyond the sixteenth, tracks of the other
 * stream's sector with the same bits [25:24], or words with valid low. The fourth sector gets a few soft tracks, and
 * the other idle cycles carry words of that sector, so that the planned words are the last ones that name a full
 * sector.
 */
static void add_sector_full_frame(struct stimulus *stimulus, unsigned frame_number,
                                  unsigned shown[2][FOLLOW_KINDS])
{
    const struct ttf_config *config = &stimulus->config[0];
    int hard_max = (int)config->seed_pt_min - 1;

    for (int tries = 0; tries < TRIES; tries++) {
        struct ttf_cycle cycles[TTF_EVENT_PERIOD];
        struct ttf_frame frame;
        int planned[TTF_SECTORS];
        int accepted = 1;

        memset(cycles, 0, sizeof cycles);
        for (unsigned stream = 0; stream < 2; stream++) {
            unsigned spare = 4 * stream + (frame_number + 3 * stream) % 4;
            uint64_t word[4][TTF_SECTOR_DEPTH + 2];
            int valid[4][TTF_SECTOR_DEPTH + 2];
            unsigned length[4] = {0};
            unsigned next[4] = {0};
            int token[TTF_EVENT_PERIOD];
            unsigned tokens = 0;

            for (unsigned local = 0; local < 4; local++) {
                unsigned sector = 4 * stream + local;
                unsigned charge = (unsigned)random_range(0, 1);
                int kind = (int)((local + frame_number + stream) % FOLLOW_KINDS);
                int dphi;
                int deta;
                uint64_t seed;
                uint64_t rest[TTF_SECTOR_DEPTH - 1];
                unsigned count = 0;

                planned[sector] = -1;
                if (sector == spare) {
                    for (int k = random_range(0, 3); k > 0; k--) {
                        word[local][length[local]] = loose_track(sector, hard_max);
                        valid[local][length[local]++] = 1;
                    }
                    continue;
                }
                planned[sector] = kind;

                /* Seed, and its first neighbour as the sector's first track */
                seed = make_track(random_range((int)config->seed_pt_min + 100, 3000),
                                  (int)sector * 512 + 256 + random_range(-60, 60), random_range(-1000, 1000),
                                  random_range(-150, 150), charge);
                disk_offset(config->cone_r2 / 4, &dphi, &deta);
                word[local][length[local]] = offset_track(seed, random_range(250, hard_max), dphi, deta,
                                                          random_dz((int)config->dz_max - 2), !charge);
                valid[local][length[local]++] = 1;

                rest[count++] = seed;
                disk_offset(config->cone_r2 - 400, &dphi, &deta);
                rest[count++] = offset_track(seed, random_range(120, hard_max), dphi, deta,
                                             random_dz((int)config->dz_max - 2), (unsigned)random_range(0, 1));
                disk_offset(config->cone_r2 - 400, &dphi, &deta);
                rest[count++] = offset_track(seed, random_range(GEV, 120), dphi, deta,
                                             random_dz((int)config->dz_max - 2), (unsigned)random_range(0, 1));
                while (count < TTF_SECTOR_DEPTH - 1)
                    rest[count++] = sector_track(sector, seed, config, hard_max);
                for (unsigned k = count; k > 1; k--) {
                    unsigned other = (unsigned)random_range(0, (int)k - 1);
                    uint64_t swap = rest[k - 1];
                    rest[k - 1] = rest[other];
                    rest[other] = swap;
                }
                for (unsigned k = 0; k < count; k++) {
                    word[local][length[local]] = rest[k];
                    valid[local][length[local]++] = 1;
                }

                /* Words after the sixteenth */
                for (int k = random_range(1, 2); k > 0; k--) {
                    unsigned target = kind == FOLLOW_WRONG_STREAM ? sector ^ 4 : sector;

                    word[local][length[local]] = sector_track(target, seed, config, hard_max);
                    valid[local][length[local]++] = kind != FOLLOW_IDLE;
                }
            }

            /* Merge the sectors in random order, each in its own order */
            for (unsigned local = 0; local < 4; local++) {
                for (unsigned k = 0; k < length[local]; k++)
                    token[tokens++] = (int)local;
            }
            while (tokens < TTF_EVENT_PERIOD)
                token[tokens++] = -1;
            for (unsigned k = TTF_EVENT_PERIOD; k > 1; k--) {
                unsigned other = (unsigned)random_range(0, (int)k - 1);
                int swap = token[k - 1];
                token[k - 1] = token[other];
                token[other] = swap;
            }

            for (unsigned n = 0; n < TTF_EVENT_PERIOD; n++) {
                int local = token[n];
                uint64_t data;
                int data_valid;

                if (local < 0) {
                    data = loose_track(spare, hard_max);
                    data_valid = 0;
                } else {
                    data = word[local][next[local]];
                    data_valid = valid[local][next[local]];
                    next[local]++;
                }
                if (stream == 0) {
                    cycles[n].a_valid = data_valid;
                    cycles[n].a_data = data;
                } else {
                    cycles[n].b_valid = data_valid;
                    cycles[n].b_data = data;
                }
            }
        }
        cycles[TTF_EVENT_PERIOD - 1].a_last = 1;
        cycles[TTF_EVENT_PERIOD - 1].b_last = 1;

        preview(stimulus, cycles, TTF_EVENT_PERIOD, &frame);
        if (frame.flags != TTF_FRAME_GOOD)
            fatal("sector_full: frame is not good");

        /* Every seed's best triplet uses its sector's first track, and each overwrite alone changes its entry */
        for (int depth = TTF_CONE_DEPTH_MIN; depth <= TTF_CONE_DEPTH_MAX && accepted; depth++) {
            struct ttf_event_result result;
            struct ttf_replay replay;
            int kind[TTF_SECTORS];

            ttf_event_list(&frame.event, config, depth, &result);
            ttf_replay_event(&frame.event, &replay);
            accepted = result.seeds == 6;
            for (unsigned k = 0; k < TTF_SEEDS && accepted; k++) {
                unsigned sector = result.seed[k].address >> 4;
                uint64_t first = frame.event.track[sector][0];
                struct ttf_tile_trace trace;
                struct ttf_replay stray;
                uint64_t list[TTF_SEEDS];
                const struct ttf_triplet *best;

                if (!result.seed[k].valid)
                    continue;
                ttf_tile(&result.seed[k], &replay, config, depth, &trace);
                if (planned[sector] < 0 || result.list[k] == TTF_NULL_WORD || trace.best < 0) {
                    accepted = 0;
                    break;
                }
                best = &trace.triplet[trace.best];
                accepted = trace.neighbour[best->i] == first || trace.neighbour[best->j] == first;

                stray_write_replay(cycles, TTF_EVENT_PERIOD, &frame.event, (int)sector, &stray, kind);
                if (kind[sector] != planned[sector])
                    fatal("sector_full: sector %u is last overwritten by kind %d, planned %d", sector, kind[sector],
                          planned[sector]);
                stray_write_list(&frame.event, &stray, config, depth, list);
                accepted = accepted && list[k] != result.list[k];
            }
        }
        if (accepted) {
            append_cycles(stimulus, cycles, TTF_EVENT_PERIOD);
            for (unsigned sector = 0; sector < TTF_SECTORS; sector++) {
                if (planned[sector] >= 0)
                    shown[sector / 4][planned[sector]]++;
            }
            return;
        }
    }
    fatal("sector_full: no frame found");
}

static void sector_full_case(const char *root, int depth)
{
    static const char *const kind_names[FOLLOW_KINDS] = {"dropped", "wrong-stream", "valid-low"};
    struct stimulus stimulus;
    struct ttf_config config = corners_config();
    unsigned shown[2][FOLLOW_KINDS] = {{0}};

    random_seed(8);
    stimulus_start(&stimulus, "sector_full", 0);
    stimulus_config(&stimulus, &config, 0);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    for (unsigned f = 0; f < SECTOR_FULL_FRAMES; f++) {
        add_sector_full_frame(&stimulus, f, shown);
        expect_flags(&stimulus, TTF_FRAME_GOOD);
    }

    write_case(&stimulus, root, depth);
    for (unsigned stream = 0; stream < 2; stream++)
        printf("%-9s   stream %c: %u, %u and %u full sectors end with %s, %s and %s words, each of which changes its "
               "seed's entry if written to index 0\n", "", stream ? 'B' : 'A', shown[stream][0], shown[stream][1],
               shown[stream][2], kind_names[0], kind_names[1], kind_names[2]);
    stimulus_free(&stimulus);
}

/* TILE TEST */

#define TILE_DEPTH 10
#define TILE_EVENTS 48

struct tile_event {
    struct ttf_seed seed;
    uint64_t seed_junk;
    struct ttf_replay replay;
    struct ttf_config config;
    uint64_t expect;
    unsigned cone_tracks;
};

/* Stale words in empty slots */
static void tile_replay(struct tile_event *tile, const struct ttf_event *event)
{
    ttf_replay_event(event, &tile->replay);
    for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
        for (unsigned lane = 0; lane < 2; lane++) {
            if (!tile->replay.valid[pair][lane])
                tile->replay.word[pair][lane] = junk_word();
        }
    }
}

static int tile_seed_at(struct tile_event *tile, const struct ttf_event *event, uint64_t word)
{
    for (unsigned sector = 0; sector < TTF_SECTORS; sector++) {
        for (unsigned index = 0; index < event->count[sector]; index++) {
            if (event->track[sector][index] == word) {
                tile->seed.valid = 1;
                tile->seed.address = (sector << 4) | index;
                tile->seed.track = word;
                return 1;
            }
        }
    }
    return 0;
}

static void add_ring(struct track_set *set, int tracks, int inner, int outer, int phi, int eta, int z0, int pt_max)
{
    for (int k = 0; k < tracks; k++) {
        int radius = random_range(inner, outer);
        int dphi = random_range(-radius, radius);
        int deta = random_chance(50) ? radius : -radius;

        if (random_chance(50)) {
            int swap = dphi;
            dphi = deta;
            deta = swap;
        }
        set_add(set, make_track(random_range(GEV, pt_max), phi + dphi, eta + deta, z0 + random_range(-3, 3),
                                (unsigned)random_range(0, 1)));
    }
}

/* Seed in a dense cluster */
static void tile_cluster(struct tile_event *tile, unsigned charge, int cluster_tracks)
{
    struct track_set set;
    struct ttf_event event;
    int z0 = random_range(-200, 200);
    int phi = random_range(0, 4095);
    int eta = random_range(-1300, 1300);
    uint64_t seed = make_track(random_range(20 * GEV, 60 * GEV), phi, eta, z0, charge);

    set.count = 0;
    set_add(&set, seed);
    add_cluster(&set, cluster_tracks, GEV, 15 * GEV, 70, phi, eta, z0);
    add_ring(&set, random_range(2, 8), 110, 300, phi, eta, z0, 6 * GEV);
    add_cluster(&set, 2, GEV, 8 * GEV, 50, phi, eta, z0 + 40);
    add_background(&set, z0, random_range(10, 40), 6 * GEV);
    set_truncate(&set);
    set_shuffle(&set);
    set_to_event(&set, &event);
    if (!tile_seed_at(tile, &event, seed))
        fatal("tile seed lost");
    tile_replay(tile, &event);
}

static void wide_windows(struct ttf_config *config)
{
    memset(config, 0, sizeof *config);
    config->cone_r2 = (uint32_t)random_range(9000, 26000);
    config->annulus_r2 = config->cone_r2 + (uint32_t)random_range(5000, 120000);
    config->dz_max = (uint32_t)random_range(4, 30);
    config->m2_max = 0xffffffffu;
    config->pt2_max = 0xffffffffu;
}

static uint32_t add_saturating(uint32_t a, uint32_t b)
{
    return a > 0xffffffffu - b ? 0xffffffffu : a + b;
}

/* Windows round a random triplet */
static void choose_windows(struct tile_event *tile)
{
    struct ttf_config *config = &tile->config;
    struct ttf_tile_trace trace;
    unsigned usable[TTF_TRIPLETS_MAX];
    unsigned count = 0;
    const struct ttf_triplet *target;

    wide_windows(config);
    ttf_tile(&tile->seed, &tile->replay, config, TILE_DEPTH, &trace);
    for (unsigned t = 0; t < trace.triplets; t++) {
        if (trace.triplet[t].counts && !trace.triplet[t].saturated && trace.triplet[t].m2 > 0)
            usable[count++] = t;
    }
    if (count == 0)
        return;

    target = &trace.triplet[usable[random_range(0, (int)count - 1)]];
    config->m2_min = target->m2 > 400 ? target->m2 - (uint32_t)random_range(0, 400) : 1;
    config->m2_max = add_saturating(target->m2, (uint32_t)random_range(0, 3000));
    config->pt2_min = target->pt2 - (uint32_t)random_range(0, (int)(target->pt2 / 4));
    config->pt2_max = add_saturating(target->pt2, (uint32_t)random_range(0, (int)(target->pt2 / 8)));
    switch (random_range(0, 7)) {
    case 0:
        config->m2_min = target->m2;
        break;
    case 1:
        config->m2_max = target->m2;
        break;
    case 2:
        config->pt2_min = target->pt2;
        break;
    case 3:
        config->pt2_max = target->pt2;
        break;
    default:
        break;
    }
}

static const size_t window_fields[] = {
    offsetof(struct ttf_config, cone_r2),
    offsetof(struct ttf_config, annulus_r2),
    offsetof(struct ttf_config, dz_max),
    offsetof(struct ttf_config, m2_min),
    offsetof(struct ttf_config, m2_max),
    offsetof(struct ttf_config, pt2_min),
    offsetof(struct ttf_config, pt2_max),
};

static const uint32_t window_limits[] = {0x3ffff, 0x3ffff, 0x3ff, 0xffffffffu, 0xffffffffu, 0xffffffffu, 0xffffffffu};

enum { WINDOW_FIELDS = sizeof window_fields / sizeof window_fields[0] };

static uint32_t *window_field(struct ttf_config *config, unsigned field)
{
    return (uint32_t *)((char *)config + window_fields[field]);
}

static uint32_t window_value(const struct ttf_config *config, unsigned field)
{
    return *(const uint32_t *)((const char *)config + window_fields[field]);
}

static int windows_differ(const struct ttf_config *a, const struct ttf_config *b)
{
    for (unsigned field = 0; field < WINDOW_FIELDS; field++) {
        if (window_value(a, field) == window_value(b, field))
            return 0;
    }
    return 1;
}

/* Windows unlike the two before */
static void separate_windows(struct tile_event *tiles, unsigned e)
{
    for (unsigned field = 0; field < WINDOW_FIELDS; field++) {
        uint32_t *value = window_field(&tiles[e].config, field);

        while ((e >= 1 && *value == window_value(&tiles[e - 1].config, field))
               || (e >= 2 && *value == window_value(&tiles[e - 2].config, field)))
            *value = *value == window_limits[field] ? *value - 1 : *value + 1;
    }
}

static uint64_t tile_result(const struct tile_event *tile, const struct ttf_config *config,
                            struct ttf_tile_trace *trace)
{
    return ttf_tile(&tile->seed, &tile->replay, config, TILE_DEPTH, trace);
}

static void finish_tile(struct tile_event *tile)
{
    struct ttf_tile_trace trace;

    tile->expect = tile_result(tile, &tile->config, &trace);
    tile->cone_tracks = trace.cone_tracks;
}

/* Every found result here and in the two events before must change when their windows are swapped. */
static int windows_matter(const struct tile_event *tiles, unsigned e)
{
    for (unsigned before = 1; before <= 2 && before <= e; before++) {
        const struct tile_event *other = &tiles[e - before];
        if (other->expect != TTF_NULL_WORD && tile_result(other, &tiles[e].config, 0) == other->expect)
            return 0;
        if (tile_result(&tiles[e], &other->config, 0) == tiles[e].expect)
            return 0;
    }
    return 1;
}

static void random_tile(struct tile_event *tiles, unsigned e, unsigned charge)
{
    for (int tries = 0; tries < TRIES; tries++) {
        struct tile_event *tile = &tiles[e];

        tile_cluster(tile, charge, random_range(9, 14));
        choose_windows(tile);
        separate_windows(tiles, e);
        finish_tile(tile);
        if (tile->expect != TTF_NULL_WORD && tile->cone_tracks >= TILE_DEPTH - 1 && windows_matter(tiles, e))
            return;
    }
    fatal("tile_depth10: no random event %u", e);
}

static void directed_tile(struct tile_event *tiles, unsigned e, unsigned charge, unsigned kind)
{
    struct tile_event *tile = &tiles[e];
    struct track_set set;
    struct ttf_event event;
    int z0 = random_range(-200, 200);
    int eta = random_range(-1000, 1000);
    uint64_t seed;

    memset(tile, 0, sizeof *tile);
    set.count = 0;
    switch (kind) {
    case 0:
    case 1:
        /* Seed in pair 0 of lane A or B */
        seed = make_track(40 * GEV, kind == 0 ? 20 : 2060, eta, z0, charge);
        set_add(&set, seed);
        add_cluster(&set, 12, GEV, 15 * GEV, 70, ttf_track_phi(seed), eta, z0);
        add_background(&set, z0, 20, 6 * GEV);
        break;
    case 2:
        /* Seed in pair 63 of lane B */
        seed = make_track(40 * GEV, 3900, eta, z0, charge);
        add_cluster(&set, 15, GEV, 15 * GEV, 40, 3900, eta, z0);
        set_add(&set, seed);
        add_cluster(&set, 6, GEV, 15 * GEV, 60, 4030, eta, z0);
        add_background(&set, z0, 20, 6 * GEV);
        break;
    case 3:
        /* Seed duplicates, zero cone */
        seed = make_track(30 * GEV, random_range(0, 4095), eta, z0, charge);
        set_add(&set, seed);
        set_add(&set, make_track(10 * GEV, ttf_track_phi(seed), eta, z0, !charge));
        set_add(&set, make_track(7 * GEV, ttf_track_phi(seed), eta, z0 + 1, charge));
        set_add(&set, make_track(5 * GEV, ttf_track_phi(seed), eta, z0 - 1, !charge));
        add_cluster(&set, 10, GEV, 15 * GEV, 60, ttf_track_phi(seed), eta, z0);
        break;
    case 4:
        /* Saturated isolation sum */
        seed = make_track(50 * GEV, random_range(0, 4095), eta, z0, charge);
        set_add(&set, seed);
        add_cluster(&set, 10, GEV, 15 * GEV, 60, ttf_track_phi(seed), eta, z0);
        for (int k = 0; k < 4; k++)
            set_add(&set, make_track(20000 + 3000 * k, (int)ttf_track_phi(seed) + 150 - 100 * k, eta + 120, z0, 0));
        break;
    case 5:
        /* Triplets tied on pT^2 */
        seed = make_track(30 * GEV, random_range(0, 4095), eta, z0, charge);
        set_add(&set, seed);
        set_add(&set, make_track(8 * GEV, (int)ttf_track_phi(seed) + 40, eta + 30, z0, !charge));
        set_add(&set, make_track(8 * GEV, (int)ttf_track_phi(seed) + 40, eta + 30, z0, !charge));
        set_add(&set, make_track(12 * GEV, (int)ttf_track_phi(seed) - 30, eta + 20, z0, charge));
        add_cluster(&set, 8, GEV, 2 * GEV, 60, ttf_track_phi(seed), eta, z0);
        break;
    default:
        /* Three tracks at full pT */
        seed = make_track(32767, random_range(0, 4095), 0, z0, charge);
        set_add(&set, seed);
        set_add(&set, make_track(32767, (int)ttf_track_phi(seed) + 20, 10, z0, !charge));
        set_add(&set, make_track(32767, (int)ttf_track_phi(seed) + 40, 20, z0, charge));
        add_cluster(&set, 9, GEV, 2 * GEV, 60, ttf_track_phi(seed) + 20, 10, z0);
        break;
    }

    set_to_event(&set, &event);
    if (!tile_seed_at(tile, &event, seed))
        fatal("tile seed lost");
    tile_replay(tile, &event);
    wide_windows(&tile->config);
    if (kind == 3) {
        tile->config.cone_r2 = 0;
        tile->config.annulus_r2 = (uint32_t)random_range(9000, 26000);
    }
    separate_windows(tiles, e);

    /* A saturated triplet would read m2 = 0, so the window must start at 0 to show it */
    if (kind == 6) {
        if (tiles[e - 1].config.m2_min == 0 || tiles[e - 2].config.m2_min == 0)
            fatal("tile_depth10: m2_min of 0 next to event %u", e);
        tile->config.m2_min = 0;
    }
    finish_tile(tile);
}

static void tile_case(const char *root)
{
    static const int directed[TILE_EVENTS] = {
        -1, 0, -1, 1, -1, 2, -1, 3, -1, -1, 4, -1, 5, -1, -1, 6, -1, -1, -1, -1, -1, -1, -1, -1,
        -1, -1, 7, -1, -1, 8, -1, -1, -1, -1, -1, -1, 9, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
    };
    static struct tile_event tiles[TILE_EVENTS];
    char directory[1024];
    FILE *file;
    uint32_t words[8];
    unsigned found = 0;
    unsigned full = 0;
    unsigned charge_next = 0;
    unsigned charge_after = 0;
    unsigned windows_next = 0;
    unsigned dependent = 0;

    random_seed(6);
    for (unsigned e = 0; e < TILE_EVENTS; e++) {
        /* Charges alternate in the first half and go in pairs in the second, so that both hazards are seen. */
        unsigned charge = e < TILE_EVENTS / 2 ? e % 2 : (e / 2) % 2;

        if (directed[e] < 0) {
            random_tile(tiles, e, charge);
        } else if (directed[e] == 7) {
            /* No seed, stale seed word */
            tile_cluster(&tiles[e], charge, 12);
            tiles[e].seed.valid = 0;
            tiles[e].seed_junk = junk_word();
            wide_windows(&tiles[e].config);
            separate_windows(tiles, e);
            finish_tile(&tiles[e]);
        } else if (directed[e] == 8) {
            /* Seed-like words in empty lanes */
            tile_cluster(&tiles[e], charge, 10);
            for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
                for (unsigned lane = 0; lane < 2; lane++) {
                    if (!tiles[e].replay.valid[pair][lane])
                        tiles[e].replay.word[pair][lane] = tiles[e].seed.track ^ (uint64_t)random_range(1, 255)
                            ^ ((uint64_t)random_range(1, 1023) << 54);
                }
            }
            choose_windows(&tiles[e]);
            separate_windows(tiles, e);
            finish_tile(&tiles[e]);
        } else if (directed[e] == 9) {
            /* Event 14, best m2 excluded */
            struct ttf_tile_trace trace;

            tiles[e] = tiles[14];
            if (ttf_track_charge(tiles[e].seed.track) != charge || tiles[14].expect == TTF_NULL_WORD)
                fatal("tile_depth10: event 14 cannot be repeated at %u", e);
            tile_result(&tiles[14], &tiles[14].config, &trace);
            tiles[e].config.m2_min = trace.triplet[trace.best].m2 + 1;
            if (tiles[e].config.m2_max < tiles[e].config.m2_min)
                tiles[e].config.m2_max = tiles[e].config.m2_min;
            separate_windows(tiles, e);
            finish_tile(&tiles[e]);
        } else {
            directed_tile(tiles, e, charge, (unsigned)directed[e]);
        }
    }

    snprintf(directory, sizeof directory, "%s/tile_depth10", root);
    make_directory(directory);

    file = open_file(directory, "tile_counts.hex");
    fprintf(file, "%08x\n", TILE_EVENTS);
    close_file(file);

    file = open_file(directory, "tile_seed.hex");
    for (unsigned e = 0; e < TILE_EVENTS; e++) {
        uint64_t lane = tiles[e].seed.valid
            ? ((uint64_t)tiles[e].seed.address << 54) | (tiles[e].seed.track & ((UINT64_C(1) << 54) - 1))
            : tiles[e].seed_junk;
        fprintf(file, "%x%016" PRIx64 "\n", (unsigned)tiles[e].seed.valid, lane);
    }
    close_file(file);

    file = open_file(directory, "tile_cfg.hex");
    for (unsigned e = 0; e < TILE_EVENTS; e++) {
        const struct ttf_config *config = &tiles[e].config;
        memset(words, 0, sizeof words);
        put_bits(words, 0, 18, config->cone_r2);
        put_bits(words, 18, 18, config->annulus_r2);
        put_bits(words, 36, 10, config->dz_max);
        put_bits(words, 46, 32, config->m2_min);
        put_bits(words, 78, 32, config->m2_max);
        put_bits(words, 110, 32, config->pt2_min);
        put_bits(words, 142, 32, config->pt2_max);
        write_hex(file, words, 44);
    }
    close_file(file);

    file = open_file(directory, "tile_replay.hex");
    for (unsigned e = 0; e < TILE_EVENTS; e++) {
        for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
            const struct ttf_replay *replay = &tiles[e].replay;
            unsigned valid = (unsigned)(replay->valid[pair][1] << 1 | replay->valid[pair][0]);
            fprintf(file, "%x%016" PRIx64 "%016" PRIx64 "\n", valid, replay->word[pair][1], replay->word[pair][0]);
        }
    }
    close_file(file);

    file = open_file(directory, "tile_expect.hex");
    for (unsigned e = 0; e < TILE_EVENTS; e++)
        fprintf(file, "%016" PRIx64 "\n", tiles[e].expect);
    close_file(file);

    for (unsigned e = 0; e < TILE_EVENTS; e++) {
        found += tiles[e].expect != TTF_NULL_WORD;
        full += tiles[e].cone_tracks >= TILE_DEPTH - 1;
        if (e + 1 < TILE_EVENTS) {
            charge_next += ttf_track_charge(tiles[e].seed.track) != ttf_track_charge(tiles[e + 1].seed.track);
            windows_next += windows_differ(&tiles[e].config, &tiles[e + 1].config);
            dependent += tile_result(&tiles[e], &tiles[e + 1].config, 0) != tiles[e].expect;
        }
        if (e + 2 < TILE_EVENTS)
            charge_after += ttf_track_charge(tiles[e].seed.track) != ttf_track_charge(tiles[e + 2].seed.track);
    }
    printf("tile_depth10 %u events: %u candidates, %u full neighbour lists, charge differs from the next %u and "
           "the one after %u times, all windows differ from the next %u times, result changes under the next "
           "windows %u times\n", TILE_EVENTS, found, full, charge_next, charge_after, windows_next, dependent);
}

int main(int argc, char **argv)
{
    char *end;
    long depth;

    if (argc != 3)
        fatal("usage: ttf_gen CONE_DEPTH OUTPUT_DIRECTORY");
    depth = strtol(argv[1], &end, 10);
    if (*end != '\0' || depth < TTF_CONE_DEPTH_MIN || depth > TTF_CONE_DEPTH_MAX)
        fatal("CONE_DEPTH must be %d to %d", TTF_CONE_DEPTH_MIN, TTF_CONE_DEPTH_MAX);

    make_directory(argv[2]);
    set_update_configs();
    workload_case(argv[2], (int)depth);
    corners_case(argv[2], (int)depth);
    badlast_case(argv[2], (int)depth);
    config_case(argv[2], (int)depth);
    resets_case(argv[2], (int)depth);
    handover_case(argv[2], (int)depth);
    sector_full_case(argv[2], (int)depth);
    report_stuck_windows();
    tile_case(argv[2]);
    return 0;
}
