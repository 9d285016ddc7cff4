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

#define GEV 32
#define MAX_CONFIGS 4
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
    return config;
}

/* Configurations give distinct lists */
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
        }

        if (!mixtures)
            continue;
        for (unsigned c = 0; c + 1 < count; c++) {
            for (unsigned mask = 1; mask < 7; mask++) {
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

static void add_distinguishing_frame(struct stimulus *stimulus, int mixtures, unsigned *tries_total)
{
    struct ttf_cycle cycles[FRAME_CAPACITY];
    struct frame_plan plan;
    struct track_set set;
    struct ttf_frame frame;

    for (unsigned tries = 1; tries <= TRIES; tries++) {
        config_event(&set);
        plan_start(&plan, TTF_EVENT_PERIOD);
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
    return config;
}

/* pT in 1/32 GeV, radii in 2 pi/4096, m^2 and pT^2 in 1/1024 GeV^2 */
static struct ttf_config workload_config(void)
{
    return make_config(4 * GEV, 130, 300, 12, 200, 64, 3400, 9 * 9 * 1024, 400 * 400 * 1024);
}

static struct ttf_config update_configs[3];

static void set_update_configs(void)
{
    update_configs[0] = make_config(10 * GEV, 100, 220, 8, 40, 32, 2600, 8 * 8 * 1024, 250 * 250 * 1024);
    update_configs[1] = make_config(3 * GEV, 160, 360, 20, 300, 128, 4500, 7 * 7 * 1024, 300 * 300 * 1024);
    update_configs[2] = make_config(11 * GEV, 120, 250, 10, 60, 48, 3000, 10 * 10 * 1024, 350 * 350 * 1024);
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
        add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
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

    random_seed(2);
    stimulus_start(&stimulus, "config", 0);
    stimulus_config(&stimulus, &config, 0);
    for (unsigned c = 0; c < 3; c++)
        stimulus_config(&stimulus, &update_configs[c], 8 * TTF_EVENT_PERIOD + c * CONFIG_SPACING);

    add_physics_frame(&stimulus, &workload_shape, TTF_EVENT_PERIOD);
    expect_flags(&stimulus, TTF_FRAME_RESYNC);
    while (stimulus.cycles < stimulus.apply_cycle[3] + CONFIG_SPACING) {
        add_distinguishing_frame(&stimulus, 1, &tries);
        good++;
    }
    write_case(&stimulus, root, depth);
    printf("%-9s   %u events drawn from %u tries\n", "", good, tries);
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
        add_distinguishing_frame(&stimulus, 0, &tries);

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

static void corners_case(const char *root, int depth)
{
    struct stimulus stimulus;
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

    write_case(&stimulus, root, depth);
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

static void set_to_event(const struct track_set *set, struct ttf_event *event)
{
    ttf_event_clear(event);
    for (unsigned k = 0; k < set->count; k++)
        ttf_event_add(event, set->word[k], ttf_track_sector(set->word[k]) >= 4);
}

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
    tile_case(argv[2]);
    return 0;
}
