#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "ttf_model.h"

static unsigned checks;
static unsigned failures;

static void expect(const char *name, int64_t got, int64_t want)
{
    checks++;
    if (got != want) {
        failures++;
        printf("FAIL %s: got %" PRId64 ", expected %" PRId64 "\n", name, got, want);
    }
}

static void expect_word(const char *name, uint64_t got, uint64_t want)
{
    checks++;
    if (got != want) {
        failures++;
        printf("FAIL %s: got %016" PRIx64 ", expected %016" PRIx64 "\n", name, got, want);
    }
}

static struct ttf_config wide_config(void)
{
    struct ttf_config config;

    memset(&config, 0, sizeof config);
    config.cone_r2 = 10000;
    config.annulus_r2 = 40000;
    config.dz_max = 10;
    config.m2_max = 0xffffffffu;
    config.pt2_max = 0xffffffffu;
    return config;
}

/* ROUNDING */

static void check_rounding(void)
{
    struct ttf_vector vector;

    expect("round 1.5 up to even", ttf_round_shift(3 << 15, 16), 2);
    expect("round 2.5 down to even", ttf_round_shift(5 << 15, 16), 2);
    expect("round -1.5 to -2", ttf_round_shift(-(3 << 15), 16), -2);
    expect("round -2.5 to -2", ttf_round_shift(-(5 << 15), 16), -2);
    expect("round -0.5 to 0", ttf_round_shift(-(1 << 15), 16), 0);
    expect("round just above half", ttf_round_shift((1 << 15) + 1, 16), 1);
    expect("round just below half", ttf_round_shift((1 << 15) - 1, 16), 0);
    expect("round just below -half", ttf_round_shift(-(1 << 15) - 1, 16), -1);
    expect("round 3.5 at shift 13", ttf_round_shift(7 << 12, 13), 4);
    expect("round 2.5 at shift 13", ttf_round_shift(5 << 12, 13), 2);

    /* Exact halves through the tables: 24576 * 65531 / 65536 = 24559.5 and 8192 * 65531 / 65536 = 8185.5 */
    ttf_fourvec(ttf_track_word(24576, 16, 0, 0, 0, 0), &vector);
    expect("px half, odd quotient", vector.px, 24560);
    expect("e of the same track", vector.e, 24579);
    expect("py of the same track", vector.py, 904);
    expect("pz of the same track", vector.pz, 303);
    ttf_fourvec(ttf_track_word(8192, 16, 0, 0, 0, 0), &vector);
    expect("px half, even quotient", vector.px, 8186);

    /* Negative products: -100.5 goes to -100 and -301.5 to -302 */
    ttf_fourvec(ttf_track_word(8192, 1024, 0, 0, 0, 0), &vector);
    expect("negative px half, odd quotient", vector.px, -100);
    expect("py beside a negative px", vector.py, 8191);
    ttf_fourvec(ttf_track_word(24576, 1024, 0, 0, 0, 0), &vector);
    expect("negative px half, even quotient", vector.px, -302);

    ttf_fourvec(ttf_track_word(12288, 0, 0, 0, 0, 0), &vector);
    expect("pz half at shift 13", vector.pz, 152);
    ttf_fourvec(ttf_track_word(4096, 0, -2048, 0, 0, 0), &vector);
    expect("negative pz half, odd quotient", vector.pz, -46724);
    expect("e at the lowest eta bin", vector.e, 46904);
    ttf_fourvec(ttf_track_word(12288, 0, -2048, 0, 0, 0), &vector);
    expect("negative pz half, even quotient", vector.pz, -140174);
    ttf_fourvec(ttf_track_word(32767, 2040, 2047, 0, 0, 0), &vector);
    expect("e at full pT and the top eta bin", vector.e, 375217);
    expect("pz at full pT and the top eta bin", vector.pz, 373785);
    expect("px at full pT and phi near pi", vector.px, -32765);
}

static void check_component_range(void)
{
    int32_t e_max = 0;
    int32_t transverse_max = 0;
    int32_t longitudinal_max = 0;

    for (unsigned index = 0; index < 256; index++) {
        struct ttf_vector vector;
        int32_t px;
        int32_t py;
        int32_t pz;

        ttf_fourvec(ttf_track_word(32767, index << 4, (int)(index << 4) - (index >= 128 ? 4096 : 0), 0, 0, 0), &vector);
        px = vector.px < 0 ? -vector.px : vector.px;
        py = vector.py < 0 ? -vector.py : vector.py;
        pz = vector.pz < 0 ? -vector.pz : vector.pz;
        if (vector.e > e_max)
            e_max = vector.e;
        if (px > transverse_max)
            transverse_max = px;
        if (py > transverse_max)
            transverse_max = py;
        if (pz > longitudinal_max)
            longitudinal_max = pz;
    }
    expect("largest e within 379862", e_max <= 379862, 1);
    expect("largest transverse component", transverse_max <= 32767, 1);
    expect("largest pz within 20 bits", longitudinal_max < (1 << 19), 1);
}

/* SQUARES AND MASS */

static void check_squares(void)
{
    int saturated;
    uint32_t m2;
    uint32_t pt2;
    struct ttf_vector sum;

    expect("square of 65535", ttf_square(65535, &saturated), 4294836225u);
    expect("65535 does not saturate", saturated, 0);
    expect("square of 65536", ttf_square(65536, &saturated), 0xffffffffu);
    expect("65536 saturates", saturated, 1);
    expect("square of -65535", ttf_square(-65535, &saturated), 4294836225u);
    expect("-65535 does not saturate", saturated, 0);
    ttf_square(-65536, &saturated);
    expect("-65536 saturates", saturated, 1);

    sum.e = 100;
    sum.px = 100;
    sum.py = 10;
    sum.pz = 0;
    expect("mass flag, small sums", ttf_mass(&sum, &m2, &pt2), 0);
    expect("negative m2 clamped", m2, 0);
    expect("pt2 beside a clamped m2", pt2, 10100);

    sum.e = 65535;
    sum.px = 50000;
    sum.py = -50000;
    sum.pz = 0;
    expect("pt2 saturates without a saturated square", ttf_mass(&sum, &m2, &pt2), 0);
    expect("saturated pt2", pt2, 0xffffffffu);

    sum.e = 98333;
    sum.px = 402;
    sum.py = 98255;
    sum.pz = 2016;
    expect("three full-pT tracks saturate", ttf_mass(&sum, &m2, &pt2), 1);
}

/* GEOMETRY */

static uint32_t r2_between(unsigned phi_a, int eta_a, unsigned phi_b, int eta_b)
{
    return ttf_delta_r2(ttf_track_word(0, phi_a, eta_a, 0, 0, 0), ttf_track_word(0, phi_b, eta_b, 0, 0, 0));
}

static void check_geometry(void)
{
    uint64_t top = ttf_track_word(0, 0, 0, 511, 0, 0);
    uint64_t bottom = ttf_track_word(0, 0, 0, -512, 0, 0);

    expect("dR2 across phi 0", r2_between(4090, 3, 5, 0), 130);
    expect("dR2 across phi 0, reversed", r2_between(5, 0, 4090, 3), 130);
    expect("dR2 at half a turn", r2_between(0, 0, 2048, 0), 4194304);
    expect("dR2 at full eta span", r2_between(7, 2047, 7, -2048), 16769025);
    expect("dz at full span", ttf_delta_z(top, bottom), 1023);
}

/* SORTER */

static void check_sorter(void)
{
    struct ttf_input input;
    struct ttf_frame frame;
    struct ttf_seed seeds[TTF_SEEDS];
    struct ttf_cycle cycle;
    unsigned count;

    /* Ties across streams in one cycle and across cycles */
    ttf_input_reset(&input);
    memset(&cycle, 0, sizeof cycle);
    cycle.a_last = 1;
    cycle.b_last = 1;
    ttf_input_step(&input, &cycle, &frame);
    for (unsigned n = 0; n < TTF_EVENT_PERIOD - 1; n++) {
        memset(&cycle, 0, sizeof cycle);
        if (n == 0) {
            cycle.a_valid = 1;
            cycle.a_data = ttf_track_word(500, 0 * 512 + 3, 0, 0, 0, 0);
            cycle.b_valid = 1;
            cycle.b_data = ttf_track_word(500, 4 * 512 + 3, 0, 0, 0, 0);
        } else if (n == 1) {
            cycle.b_valid = 1;
            cycle.b_data = ttf_track_word(500, 5 * 512 + 3, 0, 0, 0, 0);
        } else if (n == 2) {
            cycle.a_valid = 1;
            cycle.a_data = ttf_track_word(600, 1 * 512 + 3, 0, 0, 0, 0);
            cycle.b_valid = 1;
            cycle.b_data = ttf_track_word(500, 4 * 512 + 9, 0, 0, 0, 0);
        }
        ttf_input_step(&input, &cycle, &frame);
    }
    memset(&cycle, 0, sizeof cycle);
    cycle.a_last = 1;
    cycle.b_last = 1;
    ttf_input_step(&input, &cycle, &frame);
    expect("tie event is good", frame.flags, TTF_FRAME_GOOD);

    count = ttf_sort_seeds(&frame.event, 500, 0, seeds);
    expect("tie event seeds", count, 5);
    expect("rank 0 is the highest pT", seeds[0].address, 0x10);
    expect("rank 1 is stream A of cycle 0", seeds[1].address, 0x00);
    expect("rank 2 is stream B of cycle 0", seeds[2].address, 0x40);
    expect("rank 3 is cycle 1", seeds[3].address, 0x50);
    expect("rank 4 is cycle 2", seeds[4].address, 0x41);
    count = ttf_sort_seeds(&frame.event, 501, 0, seeds);
    expect("seed threshold is inclusive", count, 1);
}

/* TILE */

static void check_tile(void)
{
    struct ttf_event event;
    struct ttf_replay replay;
    struct ttf_seed seed;
    struct ttf_config config = wide_config();
    struct ttf_tile_trace trace;
    uint64_t word;

    ttf_event_clear(&event);
    ttf_event_add(&event, ttf_track_word(1000, 1000, 100, 5, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(400, 1040, 120, 6, 1, 0), 0);
    ttf_event_add(&event, ttf_track_word(300, 980, 60, 3, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(200, 1010, 150, 20, 1, 0), 0);
    ttf_event_add(&event, ttf_track_word(250, 1150, 100, 0, 1, 0), 0);
    ttf_replay_event(&event, &replay);

    seed.valid = 1;
    seed.address = 0x10;
    seed.track = event.track[1][0];
    word = ttf_tile(&seed, &replay, &config, 8, &trace);
    expect("tile neighbours", trace.neighbours, 2);
    expect("tile isolation", trace.isolation, 250);
    expect_word("tile candidate", word, UINT64_C(0x84003e800b01024d));

    config.m2_max = 9436;
    expect_word("m2 window upper edge", ttf_tile(&seed, &replay, &config, 8, 0), TTF_NULL_WORD);
    config.m2_max = 9437;
    config.m2_min = 9437;
    expect_word("m2 window is inclusive", ttf_tile(&seed, &replay, &config, 8, 0), UINT64_C(0x84003e800b01024d));

    seed.valid = 0;
    expect_word("no seed, null word", ttf_tile(&seed, &replay, &config, 8, 0), TTF_NULL_WORD);

    /* Three massless tracks in one bin give a negative m2 */
    config = wide_config();
    ttf_event_clear(&event);
    ttf_event_add(&event, ttf_track_word(100, 100, 50, 0, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(100, 100, 50, 0, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(100, 100, 50, 0, 1, 0), 0);
    ttf_replay_event(&event, &replay);
    seed.valid = 1;
    seed.address = 0x00;
    seed.track = event.track[0][0];
    word = ttf_tile(&seed, &replay, &config, 8, &trace);
    expect("clamped m2 in the tile", trace.triplet[0].m2, 0);
    expect_word("candidate with clamped m2", word, ttf_candidate_word(0, 0, 1, 0, 90513, 0));

    /* Three full-pT tracks fail although m2 = 0 is inside the window */
    ttf_event_clear(&event);
    ttf_event_add(&event, ttf_track_word(32767, 1000, 0, 0, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(32767, 1020, 10, 0, 0, 0), 0);
    ttf_event_add(&event, ttf_track_word(32767, 1040, 20, 0, 1, 0), 0);
    ttf_replay_event(&event, &replay);
    seed.address = 0x10;
    seed.track = event.track[1][0];
    word = ttf_tile(&seed, &replay, &config, 8, &trace);
    expect("saturated triplet counts", trace.triplet[0].counts, 1);
    expect("saturated triplet flagged", trace.triplet[0].saturated, 1);
    expect_word("saturated triplet gives the null word", word, TTF_NULL_WORD);
}

/* OVERLAP */

static void check_overlap(void)
{
    struct ttf_seed seeds[TTF_SEEDS];
    uint64_t candidates[TTF_SEEDS];
    uint64_t list[TTF_SEEDS];

    memset(seeds, 0, sizeof seeds);
    memset(candidates, 0, sizeof candidates);
    for (unsigned k = 0; k < 3; k++) {
        seeds[k].valid = 1;
        seeds[k].track = ttf_track_word(1000 - k, 100 + 100 * k, 0, 0, 0, 0);
        candidates[k] = ttf_candidate_word(0, 0, 1, 0, 1024 * (k + 1), 0);
    }

    /* 0 and 1 near, 1 and 2 near, 0 and 2 not */
    ttf_overlap(seeds, candidates, 10000, list);
    expect_word("overlap rank 0 kept", list[0], candidates[0]);
    expect_word("overlap rank 1 dropped", list[1], TTF_NULL_WORD);
    expect_word("dropped rank 1 does not suppress rank 2", list[2], candidates[2]);

    candidates[0] = TTF_NULL_WORD;
    ttf_overlap(seeds, candidates, 10000, list);
    expect_word("rank 1 kept without a rank 0 candidate", list[1], candidates[1]);
    expect_word("rank 2 dropped by the kept rank 1", list[2], TTF_NULL_WORD);

    seeds[0].track = ttf_track_word(1000, 4090, 0, 0, 0, 0);
    seeds[1].track = ttf_track_word(999, 10, 0, 0, 0, 0);
    candidates[0] = ttf_candidate_word(0, 0, 1, 0, 1024, 0);
    ttf_overlap(seeds, candidates, 256, list);
    expect_word("seeds near across phi 0", list[1], TTF_NULL_WORD);
}

/* FRAMING */

static void step(struct ttf_input *input, int a_last, int b_last, unsigned idle, struct ttf_frame *frame,
                 unsigned *flags)
{
    struct ttf_cycle cycle;

    memset(&cycle, 0, sizeof cycle);
    for (unsigned n = 0; n < idle; n++) {
        cycle.a_valid = 1;
        cycle.a_data = ttf_track_word(900, 7, 0, 0, 0, 0);
        ttf_input_step(input, &cycle, frame);
    }
    memset(&cycle, 0, sizeof cycle);
    cycle.a_last = a_last;
    cycle.b_last = b_last;
    *flags = ttf_input_step(input, &cycle, frame) ? frame->flags : 0;
}

static void check_framing(void)
{
    struct ttf_input input;
    struct ttf_frame frame;
    struct ttf_cycle cycle;
    unsigned flags;

    ttf_input_reset(&input);
    step(&input, 1, 1, 10, &frame, &flags);
    expect("first last resynchronizes", flags, TTF_FRAME_RESYNC);
    step(&input, 1, 1, 63, &frame, &flags);
    expect("last after 64 cycles is good", flags, TTF_FRAME_GOOD);
    expect("16 tracks kept in a sector", frame.accepted, 16);
    expect("tracks beyond 16 dropped", frame.dropped, 47);
    step(&input, 1, 1, 62, &frame, &flags);
    expect("last after 63 cycles is bad", flags, TTF_FRAME_BAD);
    expect("bad event drops its tracks", frame.dropped, 62);
    step(&input, 1, 1, 0, &frame, &flags);
    expect("next aligned last ends resynchronization", flags, TTF_FRAME_RESYNC);
    step(&input, 1, 0, 80, &frame, &flags);
    expect("one-sided last on A", flags, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED);
    step(&input, 0, 1, 0, &frame, &flags);
    expect("one-sided last while resynchronizing", flags, TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED | TTF_FRAME_RESYNC);
    step(&input, 1, 1, 100, &frame, &flags);
    expect("aligned last after one-sided ones", flags, TTF_FRAME_RESYNC);
    step(&input, 1, 1, 200, &frame, &flags);
    expect("long frame is good", flags, TTF_FRAME_GOOD);

    memset(&cycle, 0, sizeof cycle);
    cycle.b_valid = 1;
    cycle.b_data = ttf_track_word(900, 7, 0, 0, 0, 0);
    ttf_input_step(&input, &cycle, &frame);
    step(&input, 1, 1, 63, &frame, &flags);
    expect("sector 0 track on stream B dropped", frame.dropped, 48);
    expect("frame with a wrong-stream track stays good", flags, TTF_FRAME_GOOD);
}

/* QUALITY CUT */

static void check_quality_cut(void)
{
    struct ttf_event event;
    struct ttf_event unmarked;
    struct ttf_seed seeds[TTF_SEEDS];
    struct ttf_config config = wide_config();
    struct ttf_event_result plain;
    struct ttf_event_result reference;
    struct ttf_event_result cut;
    uint32_t ring[TTF_RING_WORDS];

    /* The tile event again, with qualities, and a track in the annulus of rank 1 alone */
    ttf_event_clear(&event);
    ttf_event_add(&event, ttf_track_word(1000, 1000, 100, 5, 0, 7), 0);
    ttf_event_add(&event, ttf_track_word(400, 1040, 120, 6, 1, 8), 0);
    ttf_event_add(&event, ttf_track_word(300, 980, 60, 3, 0, 15), 0);
    ttf_event_add(&event, ttf_track_word(200, 1010, 150, 20, 1, 0), 0);
    ttf_event_add(&event, ttf_track_word(250, 1150, 100, 0, 1, 3), 0);
    ttf_event_add(&event, ttf_track_word(150, 1200, 180, 6, 0, 12), 0);
    unmarked = event;
    for (unsigned s = 0; s < TTF_SECTORS; s++) {
        for (unsigned k = 0; k < TTF_SECTOR_DEPTH; k++)
            unmarked.track[s][k] &= ~(UINT64_C(0xf) << 50);
    }

    expect("quality 7 seeds without the cut", ttf_sort_seeds(&event, 350, 0, seeds), 2);
    expect("quality 7 is no seed under the cut", ttf_sort_seeds(&event, 350, 1, seeds), 1);
    expect("quality 8 seeds under the cut", seeds[0].valid ? seeds[0].address : 0, 0x20);

    config.seed_pt_min = 350;
    ttf_event_list(&event, &config, 8, &plain);
    ttf_event_list(&unmarked, &config, 8, &reference);
    expect("the cut at 0 ignores quality", memcmp(plain.list, reference.list, sizeof plain.list), 0);

    /* The removed seed is still the neighbour of the next one */
    config.seed_quality_cut = 1;
    ttf_event_list(&event, &config, 8, &cut);
    expect("one seed under the cut", cut.seeds, 1);
    expect("ranks 0 and 1 differ without the cut", plain.list[0] != plain.list[1] && (plain.list[1] >> 63) != 0, 1);
    expect_word("a seed that the cut removes stays a neighbour", cut.list[0], plain.list[1]);

    memset(&config, 0, sizeof config);
    config.seed_quality_cut = 1;
    ttf_config_to_ring(&config, ring);
    expect("seed_quality_cut alone at bit 207",
           ring[6] == UINT32_C(1) << 15 && (ring[0] | ring[1] | ring[2] | ring[3] | ring[4] | ring[5]) == 0, 1);
}

/* RING */

static void check_ring(void)
{
    struct ttf_config config;
    struct ttf_config back;
    uint32_t ring[TTF_RING_WORDS];

    memset(&config, 0, sizeof config);
    config.seed_pt_min = 0x7fff;
    config.pt2_max = 0x80000001u;
    config.dz_max = 0x3ff;
    ttf_config_to_ring(&config, ring);
    expect("seed_pt_min at bits 14:0", ring[0] & 0xffff, 0x7fff);
    expect("dz_max at bits 60:51", (ring[1] >> 19) & 0x7ff, 0x3ff);
    expect("pt2_max lsb at bit 175", (ring[5] >> 15) & 1, 1);
    expect("pt2_max msb at bit 206", (ring[6] >> 14) & 3, 1);

    config.cone_r2 = 0x3ffff;
    config.overlap_r2 = 0x12345;
    config.m2_min = 0xdeadbeefu;
    config.seed_quality_cut = 1;
    ttf_config_to_ring(&config, ring);
    ttf_config_from_ring(ring, &back);
    expect("ring round trip", memcmp(&config, &back, sizeof config), 0);
}

int main(void)
{
    check_rounding();
    check_component_range();
    check_squares();
    check_geometry();
    check_sorter();
    check_tile();
    check_overlap();
    check_framing();
    check_ring();
    check_quality_cut();

    if (failures) {
        printf("model checks: %u of %u failed\n", failures, checks);
        return 1;
    }
    printf("model checks: %u passed\n", checks);
    return 0;
}
