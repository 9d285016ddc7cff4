#ifndef TTF_MODEL_H
#define TTF_MODEL_H

#include <stdint.h>

/* SIZES */
enum {
    TTF_SECTORS = 8,
    TTF_SECTOR_DEPTH = 16,
    TTF_EVENT_TRACKS = TTF_SECTORS * TTF_SECTOR_DEPTH,
    TTF_SEEDS = 12,
    TTF_PAIRS = 64,
    TTF_EVENT_PERIOD = 64,
    TTF_RING_BITS = 208,
    TTF_RING_WORDS = (TTF_RING_BITS + 31) / 32,
    TTF_CONE_DEPTH_MIN = 6,
    TTF_CONE_DEPTH_MAX = 10,
    TTF_NEIGHBOURS_MAX = TTF_CONE_DEPTH_MAX - 1,
    TTF_TRIPLETS_MAX = (TTF_NEIGHBOURS_MAX * (TTF_NEIGHBOURS_MAX - 1)) / 2
};

#define TTF_ISOLATION_MAX 65535u
#define TTF_SQUARE_MAX 0xffffffffu
#define TTF_NULL_WORD UINT64_C(0)

/* TRACK WORD */
unsigned ttf_track_pt(uint64_t word);
unsigned ttf_track_phi(uint64_t word);
int ttf_track_eta(uint64_t word);
int ttf_track_z0(uint64_t word);
unsigned ttf_track_charge(uint64_t word);
unsigned ttf_track_quality(uint64_t word);
unsigned ttf_track_sector(uint64_t word);
uint64_t ttf_track_word(unsigned pt, unsigned phi, int eta, int z0, unsigned charge, unsigned quality);

/* CONFIGURATION */
struct ttf_config {
    uint32_t seed_pt_min;   /* 15 bits */
    uint32_t cone_r2;       /* 18 bits */
    uint32_t annulus_r2;    /* 18 bits */
    uint32_t dz_max;        /* 10 bits */
    uint32_t overlap_r2;    /* 18 bits */
    uint32_t m2_min;
    uint32_t m2_max;
    uint32_t pt2_min;
    uint32_t pt2_max;
    uint32_t seed_quality_cut;  /* 1 bit */
};

void ttf_config_to_ring(const struct ttf_config *config, uint32_t ring[TTF_RING_WORDS]);
void ttf_config_from_ring(const uint32_t ring[TTF_RING_WORDS], struct ttf_config *config);

/* ARITHMETIC */
struct ttf_vector {
    int32_t e;
    int32_t px;
    int32_t py;
    int32_t pz;
};

int64_t ttf_round_shift(int64_t product, unsigned shift);
void ttf_fourvec(uint64_t word, struct ttf_vector *vector);
uint32_t ttf_delta_r2(uint64_t a, uint64_t b);
unsigned ttf_delta_z(uint64_t a, uint64_t b);
uint32_t ttf_square(int32_t value, int *saturated);
int ttf_mass(const struct ttf_vector *sum, uint32_t *m2, uint32_t *pt2);

/* TILE */
struct ttf_seed {
    int valid;
    unsigned address;       /* {sector[2:0], index[3:0]} */
    uint64_t track;
};

struct ttf_replay {
    uint8_t valid[TTF_PAIRS][2];    /* lane 0 is A, lane 1 is B */
    uint64_t word[TTF_PAIRS][2];
};

struct ttf_triplet {
    unsigned i;
    unsigned j;
    int counts;
    int saturated;
    int passes;
    unsigned charge;
    struct ttf_vector sum;
    uint32_t m2;
    uint32_t pt2;
};

struct ttf_tile_trace {
    unsigned cone_tracks;
    unsigned neighbours;
    uint64_t neighbour[TTF_NEIGHBOURS_MAX];
    unsigned isolation;
    struct ttf_vector seed_vector;
    struct ttf_vector vector[TTF_NEIGHBOURS_MAX];
    unsigned triplets;
    struct ttf_triplet triplet[TTF_TRIPLETS_MAX];
    int best;
};

unsigned ttf_replay_address(unsigned pair, unsigned lane);
uint64_t ttf_candidate_word(unsigned charge, unsigned i, unsigned j, unsigned isolation, uint32_t pt2, uint32_t m2);
uint64_t ttf_tile(const struct ttf_seed *seed, const struct ttf_replay *replay, const struct ttf_config *config,
                  int cone_depth, struct ttf_tile_trace *trace);

/* EVENT */
enum {
    TTF_TRACK_ACCEPTED = 0,
    TTF_TRACK_WRONG_STREAM = 1,
    TTF_TRACK_SECTOR_FULL = 2
};

struct ttf_event {
    uint64_t track[TTF_SECTORS][TTF_SECTOR_DEPTH];
    unsigned count[TTF_SECTORS];
    unsigned tracks;
    uint8_t order[TTF_EVENT_TRACKS];    /* addresses in acceptance order */
};

struct ttf_event_result {
    struct ttf_seed seed[TTF_SEEDS];
    unsigned seeds;
    uint64_t candidate[TTF_SEEDS];
    uint64_t list[TTF_SEEDS];
    unsigned found;
    unsigned kept;
};

void ttf_event_clear(struct ttf_event *event);
int ttf_event_add(struct ttf_event *event, uint64_t word, unsigned stream);
unsigned ttf_sort_seeds(const struct ttf_event *event, uint32_t seed_pt_min, uint32_t quality_cut,
                        struct ttf_seed seeds[TTF_SEEDS]);
void ttf_replay_event(const struct ttf_event *event, struct ttf_replay *replay);
void ttf_overlap(const struct ttf_seed seeds[TTF_SEEDS], const uint64_t candidates[TTF_SEEDS], uint32_t overlap_r2,
                 uint64_t list[TTF_SEEDS]);
void ttf_event_list(const struct ttf_event *event, const struct ttf_config *config, int cone_depth,
                    struct ttf_event_result *result);

/* INPUT FRAMING */
enum {
    TTF_FRAME_GOOD = 1,
    TTF_FRAME_BAD = 2,
    TTF_FRAME_RESYNC = 4,
    TTF_FRAME_ONE_SIDED = 8
};

struct ttf_cycle {
    int a_valid;
    int a_last;
    int b_valid;
    int b_last;
    uint64_t a_data;
    uint64_t b_data;
};

struct ttf_input {
    uint64_t cycle;
    int resync;
    uint64_t aligned_cycle;     /* cycle of the previous aligned last */
    struct ttf_event event;
    unsigned dropped;
};

struct ttf_frame {
    unsigned flags;
    uint64_t cycle;
    unsigned accepted;
    unsigned dropped;
    struct ttf_event event;
};

void ttf_input_reset(struct ttf_input *input);
int ttf_input_step(struct ttf_input *input, const struct ttf_cycle *cycle, struct ttf_frame *frame);

#endif
