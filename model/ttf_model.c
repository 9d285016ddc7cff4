#include "ttf_model.h"

#include <assert.h>
#include <stddef.h>
#include <string.h>

#include "ttf_tables.h"

/* TRACK WORD */

static int sign_extend(uint64_t value, unsigned width)
{
    int64_t field = (int64_t)(value & ((UINT64_C(1) << width) - 1));
    if (field >= (INT64_C(1) << (width - 1)))
        field -= INT64_C(1) << width;
    return (int)field;
}

unsigned ttf_track_pt(uint64_t word)
{
    return (unsigned)(word & 0x7fff);
}

unsigned ttf_track_phi(uint64_t word)
{
    return (unsigned)((word >> 15) & 0xfff);
}

int ttf_track_eta(uint64_t word)
{
    return sign_extend(word >> 27, 12);
}

int ttf_track_z0(uint64_t word)
{
    return sign_extend(word >> 39, 10);
}

unsigned ttf_track_charge(uint64_t word)
{
    return (unsigned)((word >> 49) & 1);
}

unsigned ttf_track_quality(uint64_t word)
{
    return (unsigned)((word >> 50) & 0xf);
}

unsigned ttf_track_sector(uint64_t word)
{
    return ttf_track_phi(word) >> 9;
}

uint64_t ttf_track_word(unsigned pt, unsigned phi, int eta, int z0, unsigned charge, unsigned quality)
{
    uint64_t word = (uint64_t)(pt & 0x7fff);
    word |= (uint64_t)(phi & 0xfff) << 15;
    word |= (uint64_t)((unsigned)eta & 0xfff) << 27;
    word |= (uint64_t)((unsigned)z0 & 0x3ff) << 39;
    word |= (uint64_t)(charge & 1) << 49;
    word |= (uint64_t)(quality & 0xf) << 50;
    return word;
}

/* CONFIGURATION */

struct ring_field {
    unsigned lsb;
    unsigned width;
    size_t offset;
};

static const struct ring_field ring_fields[] = {
    {0, 15, offsetof(struct ttf_config, seed_pt_min)},
    {15, 18, offsetof(struct ttf_config, cone_r2)},
    {33, 18, offsetof(struct ttf_config, annulus_r2)},
    {51, 10, offsetof(struct ttf_config, dz_max)},
    {61, 18, offsetof(struct ttf_config, overlap_r2)},
    {79, 32, offsetof(struct ttf_config, m2_min)},
    {111, 32, offsetof(struct ttf_config, m2_max)},
    {143, 32, offsetof(struct ttf_config, pt2_min)},
    {175, 32, offsetof(struct ttf_config, pt2_max)},
    {207, 1, offsetof(struct ttf_config, seed_quality_cut)},
};

void ttf_config_to_ring(const struct ttf_config *config, uint32_t ring[TTF_RING_WORDS])
{
    memset(ring, 0, TTF_RING_WORDS * sizeof ring[0]);
    for (size_t f = 0; f < sizeof ring_fields / sizeof ring_fields[0]; f++) {
        uint32_t value = *(const uint32_t *)((const char *)config + ring_fields[f].offset);
        for (unsigned b = 0; b < ring_fields[f].width; b++) {
            unsigned bit = ring_fields[f].lsb + b;
            if ((value >> b) & 1)
                ring[bit / 32] |= UINT32_C(1) << (bit % 32);
        }
    }
}

void ttf_config_from_ring(const uint32_t ring[TTF_RING_WORDS], struct ttf_config *config)
{
    memset(config, 0, sizeof *config);
    for (size_t f = 0; f < sizeof ring_fields / sizeof ring_fields[0]; f++) {
        uint32_t value = 0;
        for (unsigned b = 0; b < ring_fields[f].width; b++) {
            unsigned bit = ring_fields[f].lsb + b;
            value |= ((ring[bit / 32] >> (bit % 32)) & 1) << b;
        }
        *(uint32_t *)((char *)config + ring_fields[f].offset) = value;
    }
}

/* ARITHMETIC */

int64_t ttf_round_shift(int64_t product, unsigned shift)
{
    int64_t scale = INT64_C(1) << shift;
    int64_t half = scale >> 1;
    int64_t quotient;
    int64_t remainder;

    /* Floor division by hand, because >> of a negative value is implementation-defined in C99. */
    if (product >= 0)
        quotient = product / scale;
    else
        quotient = -((-product + scale - 1) / scale);
    remainder = product - quotient * scale;

    if (remainder > half || (remainder == half && quotient % 2 != 0))
        quotient++;
    return quotient;
}

void ttf_fourvec(uint64_t word, struct ttf_vector *vector)
{
    int64_t pt = ttf_track_pt(word);
    unsigned phi_index = ttf_track_phi(word) >> 4;
    unsigned eta_index = (unsigned)(word >> 31) & 0xff;

    vector->px = (int32_t)ttf_round_shift(pt * ttf_cos_table[phi_index], 16);
    vector->py = (int32_t)ttf_round_shift(pt * ttf_sin_table[phi_index], 16);
    vector->pz = (int32_t)ttf_round_shift(pt * ttf_sinh_table[eta_index], 13);
    vector->e = (int32_t)ttf_round_shift(pt * ttf_cosh_table[eta_index], 13);
}

uint32_t ttf_delta_r2(uint64_t a, uint64_t b)
{
    int dphi = (int)((ttf_track_phi(a) - ttf_track_phi(b)) & 0xfff);
    int deta = ttf_track_eta(a) - ttf_track_eta(b);

    if (dphi >= 2048)
        dphi -= 4096;
    return (uint32_t)(dphi * dphi) + (uint32_t)(deta * deta);
}

unsigned ttf_delta_z(uint64_t a, uint64_t b)
{
    int dz = ttf_track_z0(a) - ttf_track_z0(b);
    return (unsigned)(dz < 0 ? -dz : dz);
}

uint32_t ttf_square(int32_t value, int *saturated)
{
    int64_t magnitude = value < 0 ? -(int64_t)value : value;

    if (magnitude >= 65536) {
        *saturated = 1;
        return TTF_SQUARE_MAX;
    }
    *saturated = 0;
    return (uint32_t)(magnitude * magnitude);
}

int ttf_mass(const struct ttf_vector *sum, uint32_t *m2, uint32_t *pt2)
{
    int saturated[4];
    uint32_t e2 = ttf_square(sum->e, &saturated[0]);
    uint32_t px2 = ttf_square(sum->px, &saturated[1]);
    uint32_t py2 = ttf_square(sum->py, &saturated[2]);
    uint32_t pz2 = ttf_square(sum->pz, &saturated[3]);
    int64_t mass2 = (int64_t)e2 - px2 - py2 - pz2;
    uint64_t transverse2 = (uint64_t)px2 + py2;

    *m2 = mass2 < 0 ? 0 : (uint32_t)mass2;
    *pt2 = transverse2 > TTF_SQUARE_MAX ? TTF_SQUARE_MAX : (uint32_t)transverse2;
    return saturated[0] || saturated[1] || saturated[2] || saturated[3];
}

/* TILE */

unsigned ttf_replay_address(unsigned pair, unsigned lane)
{
    unsigned sector = pair / TTF_SECTOR_DEPTH + (lane ? 4 : 0);
    return (sector << 4) | (pair % TTF_SECTOR_DEPTH);
}

uint64_t ttf_candidate_word(unsigned charge, unsigned i, unsigned j, unsigned isolation, uint32_t pt2, uint32_t m2)
{
    uint32_t m2_field = (m2 >> 4) > 65535 ? 65535 : (m2 >> 4);
    uint64_t word = UINT64_C(1) << 63;

    word |= (uint64_t)(charge & 1) << 62;
    word |= (uint64_t)(j & 0xf) << 58;
    word |= (uint64_t)(i & 0xf) << 54;
    word |= (uint64_t)(isolation & 0xffff) << 38;
    word |= (uint64_t)(pt2 >> 10) << 16;
    word |= (uint64_t)m2_field;
    return word;
}

static void add_vector(struct ttf_vector *sum, const struct ttf_vector *vector)
{
    sum->e += vector->e;
    sum->px += vector->px;
    sum->py += vector->py;
    sum->pz += vector->pz;
}

uint64_t ttf_tile(const struct ttf_seed *seed, const struct ttf_replay *replay, const struct ttf_config *config,
                  int cone_depth, struct ttf_tile_trace *trace)
{
    struct ttf_tile_trace local;
    struct ttf_tile_trace *record = trace ? trace : &local;
    unsigned slots = (unsigned)cone_depth - 1;
    unsigned seed_charge = ttf_track_charge(seed->track);
    uint32_t best_pt2 = 0;
    const struct ttf_triplet *best;

    assert(cone_depth >= TTF_CONE_DEPTH_MIN && cone_depth <= TTF_CONE_DEPTH_MAX);
    memset(record, 0, sizeof *record);
    record->best = -1;
    if (!seed->valid)
        return TTF_NULL_WORD;

    /* Gather */
    for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
        for (unsigned lane = 0; lane < 2; lane++) {
            uint64_t word = replay->word[pair][lane];
            uint32_t r2;

            if (!replay->valid[pair][lane] || ttf_replay_address(pair, lane) == seed->address)
                continue;
            if (ttf_delta_z(word, seed->track) > config->dz_max)
                continue;

            r2 = ttf_delta_r2(word, seed->track);
            if (r2 <= config->cone_r2) {
                record->cone_tracks++;
                if (record->neighbours < slots)
                    record->neighbour[record->neighbours++] = word;
            } else if (r2 <= config->annulus_r2) {
                record->isolation += ttf_track_pt(word);
                if (record->isolation > TTF_ISOLATION_MAX)
                    record->isolation = TTF_ISOLATION_MAX;
            }
        }
    }

    /* Four-vectors */
    ttf_fourvec(seed->track, &record->seed_vector);
    for (unsigned k = 0; k < record->neighbours; k++)
        ttf_fourvec(record->neighbour[k], &record->vector[k]);

    /* Triplets */
    for (unsigned i = 0; i + 1 < slots; i++) {
        for (unsigned j = i + 1; j < slots; j++) {
            struct ttf_triplet *triplet = &record->triplet[record->triplets++];
            unsigned charges;

            triplet->i = i;
            triplet->j = j;
            if (j >= record->neighbours)
                continue;

            charges = seed_charge + ttf_track_charge(record->neighbour[i]) + ttf_track_charge(record->neighbour[j]);
            triplet->counts = charges == 1 || charges == 2;
            triplet->charge = charges == 2;
            triplet->sum = record->seed_vector;
            add_vector(&triplet->sum, &record->vector[i]);
            add_vector(&triplet->sum, &record->vector[j]);
            triplet->saturated = ttf_mass(&triplet->sum, &triplet->m2, &triplet->pt2);
            triplet->passes = triplet->counts && !triplet->saturated
                && triplet->m2 >= config->m2_min && triplet->m2 <= config->m2_max
                && triplet->pt2 >= config->pt2_min && triplet->pt2 <= config->pt2_max;

            if (triplet->passes && (record->best < 0 || triplet->pt2 > best_pt2)) {
                record->best = (int)(record->triplets - 1);
                best_pt2 = triplet->pt2;
            }
        }
    }

    /* Candidate word */
    if (record->best < 0)
        return TTF_NULL_WORD;
    best = &record->triplet[record->best];
    return ttf_candidate_word(best->charge, best->i, best->j, record->isolation, best->pt2, best->m2);
}

/* EVENT */

void ttf_event_clear(struct ttf_event *event)
{
    memset(event, 0, sizeof *event);
}

int ttf_event_add(struct ttf_event *event, uint64_t word, unsigned stream)
{
    unsigned sector = ttf_track_sector(word);
    unsigned index;

    if ((sector >= 4) != (stream != 0))
        return TTF_TRACK_WRONG_STREAM;
    if (event->count[sector] >= TTF_SECTOR_DEPTH)
        return TTF_TRACK_SECTOR_FULL;

    index = event->count[sector]++;
    event->track[sector][index] = word;
    event->order[event->tracks++] = (uint8_t)((sector << 4) | index);
    return TTF_TRACK_ACCEPTED;
}

unsigned ttf_sort_seeds(const struct ttf_event *event, uint32_t seed_pt_min, uint32_t quality_cut,
                        struct ttf_seed seeds[TTF_SEEDS])
{
    unsigned count = 0;

    memset(seeds, 0, TTF_SEEDS * sizeof seeds[0]);

    /* Stable insertion by pT */
    for (unsigned n = 0; n < event->tracks; n++) {
        unsigned address = event->order[n];
        uint64_t word = event->track[address >> 4][address & 0xf];
        unsigned pt = ttf_track_pt(word);
        unsigned position = count;

        if (pt < seed_pt_min || (quality_cut && ttf_track_quality(word) < 8))
            continue;
        while (position > 0 && ttf_track_pt(seeds[position - 1].track) < pt)
            position--;
        if (position >= TTF_SEEDS)
            continue;

        for (unsigned k = (count < TTF_SEEDS ? count : TTF_SEEDS - 1); k > position; k--)
            seeds[k] = seeds[k - 1];
        seeds[position].valid = 1;
        seeds[position].address = address;
        seeds[position].track = word;
        if (count < TTF_SEEDS)
            count++;
    }
    return count;
}

void ttf_replay_event(const struct ttf_event *event, struct ttf_replay *replay)
{
    memset(replay, 0, sizeof *replay);
    for (unsigned pair = 0; pair < TTF_PAIRS; pair++) {
        for (unsigned lane = 0; lane < 2; lane++) {
            unsigned address = ttf_replay_address(pair, lane);
            unsigned sector = address >> 4;
            unsigned index = address & 0xf;

            if (index < event->count[sector]) {
                replay->valid[pair][lane] = 1;
                replay->word[pair][lane] = event->track[sector][index];
            }
        }
    }
}

void ttf_overlap(const struct ttf_seed seeds[TTF_SEEDS], const uint64_t candidates[TTF_SEEDS], uint32_t overlap_r2,
                 uint64_t list[TTF_SEEDS])
{
    int kept[TTF_SEEDS];

    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        kept[k] = seeds[k].valid && (candidates[k] >> 63) != 0;
        for (unsigned j = 0; j < k && kept[k]; j++) {
            if (kept[j] && ttf_delta_r2(seeds[k].track, seeds[j].track) <= overlap_r2)
                kept[k] = 0;
        }
        list[k] = kept[k] ? candidates[k] : TTF_NULL_WORD;
    }
}

void ttf_event_list(const struct ttf_event *event, const struct ttf_config *config, int cone_depth,
                    struct ttf_event_result *result)
{
    struct ttf_replay replay;

    memset(result, 0, sizeof *result);
    result->seeds = ttf_sort_seeds(event, config->seed_pt_min, config->seed_quality_cut, result->seed);
    ttf_replay_event(event, &replay);

    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        result->candidate[k] = ttf_tile(&result->seed[k], &replay, config, cone_depth, 0);
        if (result->candidate[k] != TTF_NULL_WORD)
            result->found++;
    }

    ttf_overlap(result->seed, result->candidate, config->overlap_r2, result->list);
    for (unsigned k = 0; k < TTF_SEEDS; k++) {
        if (result->list[k] != TTF_NULL_WORD)
            result->kept++;
    }
}

/* INPUT FRAMING */

void ttf_input_reset(struct ttf_input *input)
{
    memset(input, 0, sizeof *input);
    input->resync = 1;
}

static void take_track(struct ttf_input *input, uint64_t word, unsigned stream)
{
    if (input->resync || ttf_event_add(&input->event, word, stream) != TTF_TRACK_ACCEPTED)
        input->dropped++;
}

int ttf_input_step(struct ttf_input *input, const struct ttf_cycle *cycle, struct ttf_frame *frame)
{
    int aligned = cycle->a_last && cycle->b_last;
    unsigned flags;

    /* Tracks of this cycle belong to the frame that its last closes */
    if (cycle->a_valid)
        take_track(input, cycle->a_data, 0);
    if (cycle->b_valid)
        take_track(input, cycle->b_data, 1);

    if (!cycle->a_last && !cycle->b_last) {
        input->cycle++;
        return 0;
    }

    /* Last */
    if (input->resync) {
        flags = TTF_FRAME_RESYNC;
        if (!aligned)
            flags |= TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED;
    } else if (!aligned) {
        flags = TTF_FRAME_BAD | TTF_FRAME_ONE_SIDED;
    } else if (input->cycle - input->aligned_cycle < TTF_EVENT_PERIOD) {
        flags = TTF_FRAME_BAD;
    } else {
        flags = TTF_FRAME_GOOD;
    }

    if (aligned && flags == TTF_FRAME_RESYNC)
        input->resync = 0;
    if (flags & TTF_FRAME_BAD)
        input->resync = 1;
    if (aligned)
        input->aligned_cycle = input->cycle;

    frame->flags = flags;
    frame->cycle = input->cycle;
    frame->event = input->event;
    if (flags & TTF_FRAME_GOOD) {
        frame->accepted = input->event.tracks;
        frame->dropped = input->dropped;
    } else {
        frame->accepted = 0;
        frame->dropped = input->dropped + input->event.tracks;
        ttf_event_clear(&frame->event);
    }

    ttf_event_clear(&input->event);
    input->dropped = 0;
    input->cycle++;
    return 1;
}
