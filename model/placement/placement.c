// ============================================================================
// placement.c
// Connection table placement model with stash, churn and sweep
// ============================================================================

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <math.h>

typedef unsigned __int128 u128;

// ----------------------------------------------------------------------------
// Table geometry and time base
// ----------------------------------------------------------------------------

#define BUCKETS          131072
#define BUCKET_MASK      (BUCKETS - 1)
#define PHASES           131072
#define OVERFLOW_MAX     7
#define HISTOGRAM_SIZE   256
#define MAX_READ_BUCKETS 16
#define STASH_MAX        64

// ----------------------------------------------------------------------------
// Maintenance step costs, bank words
// ----------------------------------------------------------------------------

// A relocation step re-reads the state words of both buckets it reserves and
// the key word of the entry it moves, so it never writes a key word that a
// free and a new open of the same fingerprint replaced since the search.
#define STEP_STATE_READS   4
#define STEP_KEY_READS     1
#define FINAL_STATE_READS  4
#define FREE_STATE_READS   2
#define FREE_PRIMARY_READS 2

// ----------------------------------------------------------------------------
// Random numbers, xoshiro256**
// ----------------------------------------------------------------------------

static uint64_t rng_state[4];

static uint64_t rotl64(uint64_t x, int k)
{
    return (x << k) | (x >> (64 - k));
}

static uint64_t rng_next(void)
{
    uint64_t result = rotl64(rng_state[1] * 5, 7) * 9;
    uint64_t t = rng_state[1] << 17;

    rng_state[2] ^= rng_state[0];
    rng_state[3] ^= rng_state[1];
    rng_state[1] ^= rng_state[2];
    rng_state[0] ^= rng_state[3];
    rng_state[2] ^= t;
    rng_state[3] = rotl64(rng_state[3], 45);
    return result;
}

static void rng_seed(uint64_t seed)
{
    for (int i = 0; i < 4; i++) {
        seed += 0x9E3779B97F4A7C15ull;
        uint64_t z = seed;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        rng_state[i] = z ^ (z >> 31);
    }
}

static uint64_t rng_below(uint64_t n)
{
    return rng_next() % n;
}

// ----------------------------------------------------------------------------
// Keyed hash
// ----------------------------------------------------------------------------

static const uint8_t present_sbox[16] = {
    0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
    0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2
};

static u128 secret;

static u128 rotl128(u128 x, unsigned n)
{
    n &= 127;
    if (n == 0)
        return x;
    return (x << n) | (x >> (128 - n));
}

static uint8_t byte_sbox[256];

static void build_byte_sbox(void)
{
    for (int b = 0; b < 256; b++)
        byte_sbox[b] = (uint8_t)(present_sbox[b >> 4] << 4 | present_sbox[b & 15]);
}

static u128 substitute(u128 x)
{
    uint64_t low = (uint64_t)x, high = (uint64_t)(x >> 64);
    uint64_t out_low = 0, out_high = 0;

    for (int i = 0; i < 8; i++) {
        out_low |= (uint64_t)byte_sbox[(low >> (8 * i)) & 255] << (8 * i);
        out_high |= (uint64_t)byte_sbox[(high >> (8 * i)) & 255] << (8 * i);
    }
    return ((u128)out_high << 64) | out_low;
}

static u128 hash_state(u128 key, unsigned path)
{
    u128 x = (((u128)path << 118) | key) ^ secret;

    for (unsigned r = 0; r < 4; r++) {
        u128 s = substitute(x);
        u128 t = s ^ rotl128(s, 29) ^ rotl128(s, 71);
        x = t ^ rotl128(secret, 32 * (r + 1)) ^ ((u128)(r + 1) << 120);
    }
    return x;
}

static void hash_buckets(u128 key, unsigned path, uint32_t *primary,
                         uint32_t *secondary)
{
    u128 x = hash_state(key, path);

    *primary = (uint32_t)x & BUCKET_MASK;
    *secondary = (uint32_t)(x >> 32) & BUCKET_MASK;
    if (*secondary == *primary)
        *secondary ^= 1;
}

static void print_hex128(u128 x)
{
    printf("%016llx%016llx", (unsigned long long)(uint64_t)(x >> 64),
           (unsigned long long)(uint64_t)x);
}

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

enum { ORDER_EXPONENTIAL, ORDER_FIFO };
enum { KEYS_UNIFORM, KEYS_STRUCTURED };

static struct {
    uint64_t seed;
    int      depth;
    int      order;
    int      keys;
    int      zero_secret;
    double   lifetime;
    long     live_target;
    long     churn_opens;
    int      hits_per_open;
    int      misses_per_open;
    int      stash_entries;
    double   max_refused;
} config = {
    .seed            = 1,
    .depth           = 2,
    .order           = ORDER_EXPONENTIAL,
    .keys            = KEYS_UNIFORM,
    .zero_secret     = 0,
    .lifetime        = 60.0,
    .live_target     = 131072,
    .churn_opens     = 2000000,
    .hits_per_open   = 8,
    .misses_per_open = 1,
    .stash_entries   = 16,
    .max_refused     = -1.0,
};

// ----------------------------------------------------------------------------
// Connections and table
// ----------------------------------------------------------------------------

typedef struct {
    u128     key;
    uint32_t primary;
    uint32_t secondary;
    uint32_t bucket;
    int32_t  live_index;
    uint64_t retry_visit;
    double   stash_time;
    uint16_t last_seen;
    uint8_t  path;
    uint8_t  slot;
    uint8_t  in_secondary;
    uint8_t  expired;
    uint8_t  stashed;
    uint8_t  retry;
} connection_t;

static connection_t *connections;
static int32_t      *free_ids;
static long          free_count;
static long          pool_size;

static int32_t table[BUCKETS][2];
static uint8_t overflow_count[BUCKETS];

static int32_t *live;
static long     live_count;
static int32_t *fifo;
static long     fifo_head, fifo_tail, fifo_size;

static double   now_time;
static uint64_t sweep_visits;

static int32_t stash[STASH_MAX];
static int     stash_count;

static int32_t allocate_connection(void)
{
    if (free_count == 0) {
        fprintf(stderr, "placement: connection pool exhausted\n");
        exit(2);
    }
    return free_ids[--free_count];
}

static void release_connection(int32_t id)
{
    free_ids[free_count++] = id;
}

static uint16_t bucket_second(uint32_t bucket, double t)
{
    return (uint16_t)((long)floor(t - (double)bucket / PHASES) & 0x7FFF);
}

static uint64_t fingerprint(u128 key)
{
    return (uint64_t)key & ((1ull << 47) - 1);
}

// ----------------------------------------------------------------------------
// Key generation
// ----------------------------------------------------------------------------

static const uint16_t service_ports[] = { 80, 443, 53, 22, 25, 123, 8080, 993 };

static u128 new_key(unsigned *path)
{
    u128 key;

    if (config.keys == KEYS_UNIFORM) {
        uint64_t low = rng_next();
        uint64_t high = rng_next() & ((1ull << 42) - 1);
        key = ((u128)high << 64) | low;
        key &= ((u128)1 << 106) - 1;
        *path = (unsigned)(rng_next() & 1);
        return key;
    }

    unsigned link = (unsigned)rng_below(4);
    unsigned pick = (unsigned)rng_below(100);
    unsigned protocol = pick < 70 ? 6 : pick < 95 ? 17 : 1;
    uint32_t inside_addr = 0x0A000000u | (uint32_t)rng_below(65536);
    uint32_t outside_addr = (uint32_t)rng_next();
    uint32_t inside_port, outside_port;

    if (protocol == 1) {
        inside_port = outside_port = (uint32_t)rng_below(65536);
    } else {
        inside_port = 32768 + (uint32_t)rng_below(28232);
        outside_port = rng_below(4) ? service_ports[rng_below(8)]
                                    : (uint32_t)rng_below(65536);
    }

    key = ((u128)link << 104) | ((u128)protocol << 96) |
          ((u128)inside_addr << 64) | ((u128)outside_addr << 32) |
          ((u128)inside_port << 16) | outside_port;
    *path = (unsigned)(rng_next() & 1);
    return key;
}

// ----------------------------------------------------------------------------
// Word accounting
// ----------------------------------------------------------------------------

enum { CLASS_HIT, CLASS_REFRESH, CLASS_OPEN, CLASS_MISS, CLASS_STASH_HIT,
       CLASS_MIGRATION, CLASS_COUNT };
enum { PART_STATE, PART_KEY, PART_SECONDARY, PART_WRITE, PART_TOTAL,
       PART_GROUPED, PART_COUNT };

static const char *class_names[CLASS_COUNT] = {
    "hit", "refresh", "open", "miss", "stashhit", "migrate"
};

// Group reads count the bank reads when every bucket access reads its four
// words as one group, as the revision 2 state engine does.
typedef struct {
    int state_reads;
    int key_reads;
    int secondary_reads;
    int writes;
    int group_reads;
} words_t;

typedef struct {
    uint64_t count;
    uint64_t sum[PART_COUNT];
    uint64_t histogram[PART_COUNT][HISTOGRAM_SIZE];
} class_stats_t;

static class_stats_t class_stats[CLASS_COUNT];

static struct {
    uint64_t opens;
    uint64_t refused;
    uint64_t refused_overflow;
    uint64_t move_jobs;
    uint64_t move_jobs_found;
    uint64_t moves;
    uint64_t moves_level[3];
    uint64_t moves_home;
    uint64_t placed_secondary;
    uint64_t overflow_to_max;
    uint64_t blocked_by_overflow;
    uint64_t duplicate_keys;
    uint64_t sweep_reads;
    uint64_t sweep_group_reads;
    uint64_t sweep_writes;
    uint64_t swept_entries;
    uint64_t samples;
    uint64_t sample_entries;
    uint64_t sample_secondary;
    uint64_t overflow_histogram[OVERFLOW_MAX + 1];
    long     max_table_entries;
    uint64_t table_entries_sum;
    uint64_t table_entries_samples;
    uint64_t stashed;
    uint64_t stash_full;
    uint64_t stash_hits;
    uint64_t stash_expired;
    uint64_t migration_jobs;
    uint64_t migration_retries;
    uint64_t migration_failed;
    uint64_t migration_placed;
    uint64_t placed_after_retry;
    uint64_t relocations;
    uint64_t migration_reads;
    uint64_t migration_group_reads;
    uint64_t migration_writes;
    int      stash_peak;
    uint64_t stash_histogram[STASH_MAX + 1];
    double   residence_sum;
    double   residence_max;
    uint64_t residence_count;
} stats;

static long table_entries;
static int  measuring;

static void record_words(int word_class, const words_t *w)
{
    class_stats_t *c = &class_stats[word_class];
    int parts[PART_COUNT];

    if (!measuring)
        return;
    parts[PART_STATE] = w->state_reads;
    parts[PART_KEY] = w->key_reads;
    parts[PART_SECONDARY] = w->secondary_reads;
    parts[PART_WRITE] = w->writes;
    parts[PART_TOTAL] = w->state_reads + w->key_reads + w->writes;
    parts[PART_GROUPED] = w->group_reads + w->writes;

    c->count++;
    for (int p = 0; p < PART_COUNT; p++) {
        int v = parts[p] < HISTOGRAM_SIZE ? parts[p] : HISTOGRAM_SIZE - 1;
        c->sum[p] += (uint64_t)parts[p];
        c->histogram[p][v]++;
    }
}

static int percentile(const uint64_t *histogram, uint64_t count, double q)
{
    uint64_t need = (uint64_t)ceil(q * (double)count);
    uint64_t seen = 0;

    for (int v = 0; v < HISTOGRAM_SIZE; v++) {
        seen += histogram[v];
        if (seen >= need && seen > 0)
            return v;
    }
    return HISTOGRAM_SIZE - 1;
}

// ----------------------------------------------------------------------------
// Table primitives
// ----------------------------------------------------------------------------

static int free_slot(uint32_t bucket)
{
    if (table[bucket][0] < 0)
        return 0;
    if (table[bucket][1] < 0)
        return 1;
    return -1;
}

static void place(int32_t id, uint32_t bucket, int slot, int in_secondary)
{
    connection_t *c = &connections[id];

    table[bucket][slot] = id;
    c->bucket = bucket;
    c->slot = (uint8_t)slot;
    c->in_secondary = (uint8_t)in_secondary;
}

static void overflow_increment(uint32_t bucket)
{
    if (overflow_count[bucket] >= OVERFLOW_MAX) {
        fprintf(stderr, "placement: overflow count above limit\n");
        exit(2);
    }
    overflow_count[bucket]++;
    if (overflow_count[bucket] == OVERFLOW_MAX && measuring)
        stats.overflow_to_max++;
}

static void overflow_decrement(uint32_t bucket)
{
    if (overflow_count[bucket] == 0) {
        fprintf(stderr, "placement: overflow count below zero\n");
        exit(2);
    }
    overflow_count[bucket]--;
}

// Moves one entry to a free slot of its alternate bucket and counts the
// distinct words written. The overflow count lives in the slot-0 state word,
// so it costs a write only when that word is not written anyway. With the
// stash every move is a relocation step that re-reads what it reserves.
static void move_entry(int32_t id, uint32_t destination, int destination_slot,
                       words_t *w)
{
    connection_t *c = &connections[id];
    uint32_t source = c->bucket;
    int source_slot = c->slot;
    int writes = 3;
    uint16_t age = (uint16_t)((bucket_second(source, now_time) -
                               c->last_seen) & 0x7FFF);

    table[source][source_slot] = -1;
    if (c->in_secondary) {
        overflow_decrement(destination);
        if (destination_slot != 0)
            writes++;
        place(id, destination, destination_slot, 0);
    } else {
        overflow_increment(source);
        if (source_slot != 0)
            writes++;
        place(id, destination, destination_slot, 1);
    }
    c->last_seen = (uint16_t)((bucket_second(destination, now_time) - age) &
                              0x7FFF);
    w->writes += writes;
    if (config.stash_entries > 0) {
        w->state_reads += STEP_STATE_READS;
        w->key_reads += STEP_KEY_READS;
        w->group_reads += 8;
        if (measuring)
            stats.relocations++;
    }
    if (measuring)
        stats.moves++;
}

static uint32_t alternate_bucket(const connection_t *c)
{
    return c->in_secondary ? c->primary : c->secondary;
}

static int move_allowed(const connection_t *c)
{
    return c->in_secondary || overflow_count[c->bucket] < OVERFLOW_MAX;
}

// ----------------------------------------------------------------------------
// Maintenance unit: move job, breadth first
// ----------------------------------------------------------------------------

typedef struct {
    uint32_t bucket[MAX_READ_BUCKETS * 4];
    int      count;
} read_set_t;

static int read_set_has(const read_set_t *set, uint32_t bucket)
{
    for (int i = 0; i < set->count; i++)
        if (set->bucket[i] == bucket)
            return 1;
    return 0;
}

static void read_bucket(read_set_t *set, uint32_t bucket, uint32_t primary,
                        words_t *w)
{
    if (read_set_has(set, bucket))
        return;
    set->bucket[set->count++] = bucket;
    w->state_reads += 2;
    if (bucket != primary)
        w->secondary_reads += 2;
}

static void read_key(uint32_t bucket, uint32_t primary, words_t *w)
{
    w->key_reads++;
    if (bucket != primary)
        w->secondary_reads++;
}

// Frees one slot in P, or in S when P may still overflow. Returns 1 when a
// path was found and executed.
static int move_job(uint32_t primary, uint32_t secondary, words_t *w)
{
    int32_t  first[4];
    int      first_count = 0;
    read_set_t set = { .count = 0 };

    if (measuring)
        stats.move_jobs++;

    read_bucket(&set, primary, primary, w);
    read_bucket(&set, secondary, primary, w);
    w->group_reads += 8;

    // Level one candidates
    for (int s = 0; s < 2; s++)
        first[first_count++] = table[primary][s];
    if (overflow_count[primary] < OVERFLOW_MAX)
        for (int s = 0; s < 2; s++)
            first[first_count++] = table[secondary][s];

    if (config.depth < 1)
        return 0;

    int allowed[4];

    for (int i = 0; i < first_count; i++) {
        connection_t *e = &connections[first[i]];
        allowed[i] = 0;
        read_key(e->bucket, primary, w);
        if (!move_allowed(e))
            continue;
        allowed[i] = 1;
        uint32_t target = alternate_bucket(e);
        w->group_reads += 4;
        if (read_set_has(&set, target) && free_slot(target) < 0)
            continue;
        read_bucket(&set, target, primary, w);
        int slot = free_slot(target);
        if (slot >= 0) {
            move_entry(first[i], target, slot, w);
            if (measuring) {
                stats.moves_level[1]++;
                stats.move_jobs_found++;
            }
            return 1;
        }
    }

    if (config.depth < 2)
        return 0;

    // Level two candidates
    for (int i = 0; i < first_count; i++) {
        if (!allowed[i])
            continue;
        connection_t *e = &connections[first[i]];
        uint32_t middle = alternate_bucket(e);

        w->group_reads += 4;
        for (int s = 0; s < 2; s++) {
            int32_t fid = table[middle][s];
            connection_t *f = &connections[fid];
            read_key(middle, primary, w);
            if (!move_allowed(f))
                continue;
            uint32_t target = alternate_bucket(f);
            w->group_reads += 4;
            if (read_set_has(&set, target) && free_slot(target) < 0)
                continue;
            if (set.count >= MAX_READ_BUCKETS)
                continue;
            read_bucket(&set, target, primary, w);
            int slot = free_slot(target);
            if (slot < 0)
                continue;

            // Deepest move first
            move_entry(fid, target, slot, w);
            if (!move_allowed(e)) {
                if (measuring)
                    stats.moves_level[2]++;
                return 0;
            }
            move_entry(first[i], middle, s, w);
            if (measuring) {
                stats.moves_level[2]++;
                stats.move_jobs_found++;
            }
            return 1;
        }
    }
    return 0;
}

// ----------------------------------------------------------------------------
// Lookup
// ----------------------------------------------------------------------------

// Searches one bucket for the key among entries with the given secondary
// bit. Returns the slot or -1.
static int search_bucket(uint32_t bucket, uint32_t primary, u128 key,
                         unsigned path, int in_secondary, words_t *w)
{
    uint64_t print = fingerprint(key);

    for (int s = 0; s < 2; s++) {
        int32_t id = table[bucket][s];
        if (id < 0)
            continue;
        connection_t *c = &connections[id];
        if (c->path != path || c->in_secondary != in_secondary ||
            fingerprint(c->key) != print)
            continue;
        read_key(bucket, primary, w);
        if (c->key == key)
            return s;
    }
    return -1;
}

// Returns the connection id found, or -1, and counts the reads.
static int32_t lookup(u128 key, unsigned path, uint32_t primary,
                      uint32_t secondary, words_t *w, int *found_secondary,
                      int *secondary_read)
{
    int slot;

    *found_secondary = 0;
    *secondary_read = 0;
    w->state_reads += 2;
    w->group_reads += 4;
    slot = search_bucket(primary, primary, key, path, 0, w);
    if (slot >= 0)
        return table[primary][slot];
    if (overflow_count[primary] == 0)
        return -1;

    *secondary_read = 1;
    w->state_reads += 2;
    w->group_reads += 4;
    w->secondary_reads += 2;
    slot = search_bucket(secondary, primary, key, path, 1, w);
    if (slot >= 0) {
        *found_secondary = 1;
        return table[secondary][slot];
    }
    return -1;
}

// ----------------------------------------------------------------------------
// Live set
// ----------------------------------------------------------------------------

static void live_add(int32_t id)
{
    connections[id].live_index = (int32_t)live_count;
    live[live_count++] = id;
    if (config.order == ORDER_FIFO) {
        fifo[fifo_tail] = id;
        fifo_tail = (fifo_tail + 1) % fifo_size;
    }
}

static void live_remove(int32_t id)
{
    int32_t index = connections[id].live_index;
    int32_t last = live[--live_count];

    live[index] = last;
    connections[last].live_index = index;
    connections[id].live_index = -1;
}

static void expire_one(void)
{
    int32_t id;

    if (config.order == ORDER_FIFO) {
        id = fifo[fifo_head];
        fifo_head = (fifo_head + 1) % fifo_size;
    } else {
        id = live[rng_below((uint64_t)live_count)];
    }
    live_remove(id);
    connections[id].expired = 1;
}

// ----------------------------------------------------------------------------
// Stash of pending opens
// ----------------------------------------------------------------------------

static void stash_add(int32_t id)
{
    connection_t *c = &connections[id];

    stash[stash_count++] = id;
    c->stashed = 1;
    if (measuring && stash_count > stats.stash_peak)
        stats.stash_peak = stash_count;
}

static void stash_remove(int32_t id)
{
    int i = 0;

    while (i < stash_count && stash[i] != id)
        i++;
    if (i == stash_count) {
        fprintf(stderr, "placement: entry missing from the stash\n");
        exit(2);
    }
    memmove(&stash[i], &stash[i + 1],
            (size_t)(stash_count - i - 1) * sizeof stash[0]);
    stash_count--;
    connections[id].stashed = 0;
}

static void stash_leave(int32_t id)
{
    double residence = now_time - connections[id].stash_time;

    stash_remove(id);
    if (!measuring)
        return;
    stats.residence_sum += residence;
    stats.residence_count++;
    if (residence > stats.residence_max)
        stats.residence_max = residence;
}

// Sweep visit number at which the sweep has passed the bucket again.
static uint64_t next_visit(uint32_t bucket)
{
    uint64_t v = (sweep_visits & ~(uint64_t)BUCKET_MASK) | bucket;

    if (v <= sweep_visits)
        v += BUCKETS;
    return v;
}

static int stash_ready(const connection_t *c)
{
    return !c->retry || sweep_visits >= c->retry_visit;
}

static int room_for(uint32_t primary, uint32_t secondary)
{
    return free_slot(primary) >= 0 ||
           (free_slot(secondary) >= 0 && overflow_count[primary] < OVERFLOW_MAX);
}

// One migration job: an unreserved search for room, the relocation steps of
// the path found, and the final step that writes the entry into P or S.
static void migration_job(void)
{
    int32_t id = -1;

    for (int i = 0; i < stash_count && id < 0; i++)
        if (stash_ready(&connections[stash[i]]))
            id = stash[i];
    if (id < 0)
        return;

    connection_t *c = &connections[id];
    uint32_t primary = c->primary, secondary = c->secondary;
    words_t w = { 0 };
    int found = 1;

    if (measuring) {
        stats.migration_jobs++;
        if (c->retry)
            stats.migration_retries++;
    }

    if (room_for(primary, secondary)) {
        w.state_reads += 4;
        w.secondary_reads += 2;
        w.group_reads += 8;
    } else {
        found = move_job(primary, secondary, &w) &&
                room_for(primary, secondary);
    }

    if (found) {
        uint16_t age = (uint16_t)((bucket_second(primary, now_time) -
                                   c->last_seen) & 0x7FFF);
        int slot = free_slot(primary);

        w.state_reads += FINAL_STATE_READS;
        w.group_reads += 8;
        if (slot >= 0) {
            place(id, primary, slot, 0);
            w.writes += 2;
        } else {
            place(id, secondary, free_slot(secondary), 1);
            overflow_increment(primary);
            w.writes += 3;
        }
        c->last_seen = (uint16_t)((bucket_second(c->bucket, now_time) - age) &
                                  0x7FFF);
        if (measuring) {
            stats.migration_placed++;
            if (c->retry)
                stats.placed_after_retry++;
        }
        stash_leave(id);
        table_entries++;
    } else {
        stash_remove(id);
        stash_add(id);
        c->retry = 1;
        c->retry_visit = next_visit(primary) > next_visit(secondary) ?
                         next_visit(primary) : next_visit(secondary);
        if (measuring)
            stats.migration_failed++;
    }

    record_words(CLASS_MIGRATION, &w);
    if (measuring) {
        stats.migration_reads += (uint64_t)(w.state_reads + w.key_reads);
        stats.migration_group_reads += (uint64_t)w.group_reads;
        stats.migration_writes += (uint64_t)w.writes;
    }
}

// ----------------------------------------------------------------------------
// Sweep
// ----------------------------------------------------------------------------

static void sweep_bucket(uint32_t bucket)
{
    int stepped = config.stash_entries > 0;

    if (measuring) {
        stats.sweep_reads += 2;
        stats.sweep_group_reads += 4;
    }

    for (int s = 0; s < 2; s++) {
        int32_t id = table[bucket][s];
        if (id < 0 || !connections[id].expired)
            continue;
        connection_t *c = &connections[id];

        table[bucket][s] = -1;
        if (measuring) {
            stats.sweep_reads += stepped ? FREE_STATE_READS : 0;
            stats.sweep_group_reads += stepped ? 8 : 0;
            stats.sweep_writes++;
            stats.swept_entries++;
        }
        if (c->in_secondary) {
            overflow_decrement(c->primary);
            if (measuring) {
                stats.sweep_reads += FREE_PRIMARY_READS;
                stats.sweep_writes++;
            }
        }
        table_entries--;
        release_connection(id);
    }

    // Stash entries of this primary, no bank access
    for (int i = 0; i < stash_count; i++) {
        int32_t id = stash[i];
        connection_t *c = &connections[id];
        if (c->primary != bucket || !c->expired)
            continue;
        stash_leave(id);
        release_connection(id);
        if (measuring)
            stats.stash_expired++;
        i--;
    }
}

static void advance_time(double dt)
{
    now_time += dt;
    while ((double)(sweep_visits + 1) / PHASES <= now_time) {
        sweep_visits++;
        sweep_bucket((uint32_t)(sweep_visits & BUCKET_MASK));
        if (config.stash_entries > 0)
            migration_job();
    }
}

// ----------------------------------------------------------------------------
// Traffic
// ----------------------------------------------------------------------------

static void open_connection(void)
{
    unsigned path;
    u128 key = new_key(&path);
    uint32_t primary, secondary;
    words_t w = { 0 };
    int found_secondary, secondary_read;

    hash_buckets(key, path, &primary, &secondary);

    int32_t found = lookup(key, path, primary, secondary, &w,
                           &found_secondary, &secondary_read);
    if (found >= 0) {
        if (measuring)
            stats.duplicate_keys++;
        return;
    }

    if (measuring)
        stats.opens++;

    int32_t id = allocate_connection();
    connection_t *c = &connections[id];

    c->key = key;
    c->path = (uint8_t)path;
    c->primary = primary;
    c->secondary = secondary;
    c->expired = 0;

    int placed = 0;

    for (int attempt = 0; attempt < 2 && !placed; attempt++) {
        int slot = free_slot(primary);

        if (slot >= 0) {
            place(id, primary, slot, 0);
            w.writes += 2;
            placed = 1;
            break;
        }
        if (!secondary_read) {
            w.state_reads += 2;
            w.group_reads += 4;
            w.secondary_reads += 2;
            secondary_read = 1;
        }
        slot = free_slot(secondary);
        if (slot >= 0 && overflow_count[primary] < OVERFLOW_MAX) {
            place(id, secondary, slot, 1);
            overflow_increment(primary);
            w.writes += 3;
            placed = 1;
            if (measuring)
                stats.placed_secondary++;
            break;
        }
        if (slot >= 0 && measuring && attempt == 0)
            stats.blocked_by_overflow++;
        if (attempt == 1 || config.depth == 0 || config.stash_entries > 0)
            break;

        // Move, then re-read P and S and decide again
        move_job(primary, secondary, &w);
        w.state_reads += 4;
        w.group_reads += 8;
        w.secondary_reads += 2;
    }

    // Both buckets without room: into the stash, whose entry keeps its last
    // seen time in the seconds of its primary bucket
    if (!placed && stash_count < config.stash_entries) {
        c->last_seen = bucket_second(primary, now_time);
        c->retry = 0;
        c->stash_time = now_time;
        stash_add(id);
        live_add(id);
        if (measuring)
            stats.stashed++;
        record_words(CLASS_OPEN, &w);
        return;
    }

    if (!placed) {
        if (measuring) {
            stats.refused++;
            if (config.stash_entries > 0)
                stats.stash_full++;
            if (free_slot(secondary) >= 0)
                stats.refused_overflow++;
        }
        release_connection(id);
        record_words(CLASS_OPEN, &w);
        return;
    }

    c->last_seen = bucket_second(c->bucket, now_time);
    table_entries++;
    live_add(id);
    record_words(CLASS_OPEN, &w);
}

static void hit_connection(void)
{
    int32_t id = live[rng_below((uint64_t)live_count)];
    connection_t *c = &connections[id];
    words_t w = { 0 };
    int found_secondary, secondary_read;

    int32_t found = lookup(c->key, c->path, c->primary, c->secondary, &w,
                           &found_secondary, &secondary_read);

    // Stash hit, updated in the stash without a bank write
    if (c->stashed) {
        if (found >= 0) {
            fprintf(stderr, "placement: stashed connection also in table\n");
            exit(2);
        }
        c->last_seen = bucket_second(c->primary, now_time);
        if (measuring)
            stats.stash_hits++;
        record_words(CLASS_STASH_HIT, &w);
        return;
    }

    if (found != id) {
        fprintf(stderr, "placement: live connection not found\n");
        exit(2);
    }

    uint16_t now_second = bucket_second(c->bucket, now_time);
    int changed = now_second != c->last_seen;
    int home = found_secondary ? free_slot(c->primary) : -1;

    if (home >= 0) {
        table[c->bucket][c->slot] = -1;
        overflow_decrement(c->primary);
        place(id, c->primary, home, 0);
        w.writes += home == 0 ? 3 : 4;
        if (measuring)
            stats.moves_home++;
        changed = 1;
        c->last_seen = bucket_second(c->primary, now_time);
    } else if (changed) {
        w.writes += 1;
        c->last_seen = now_second;
    }

    record_words(changed ? CLASS_REFRESH : CLASS_HIT, &w);
}

static void miss_lookup(void)
{
    unsigned path;
    u128 key = new_key(&path);
    uint32_t primary, secondary;
    words_t w = { 0 };
    int found_secondary, secondary_read;

    hash_buckets(key, path, &primary, &secondary);
    if (lookup(key, path, primary, secondary, &w, &found_secondary,
               &secondary_read) >= 0)
        return;
    record_words(CLASS_MISS, &w);
}

// ----------------------------------------------------------------------------
// Sampling
// ----------------------------------------------------------------------------

static void sample_table(void)
{
    long entries = 0, in_secondary = 0;

    for (uint32_t b = 0; b < BUCKETS; b++) {
        stats.overflow_histogram[overflow_count[b]]++;
        for (int s = 0; s < 2; s++) {
            int32_t id = table[b][s];
            if (id < 0)
                continue;
            entries++;
            in_secondary += connections[id].in_secondary;
        }
    }
    if (entries != table_entries) {
        fprintf(stderr, "placement: entry count mismatch\n");
        exit(2);
    }
    for (int i = 0; i < stash_count; i++)
        if (!connections[stash[i]].stashed) {
            fprintf(stderr, "placement: stash list and flags disagree\n");
            exit(2);
        }
    stats.samples++;
    stats.sample_entries += (uint64_t)entries;
    stats.sample_secondary += (uint64_t)in_secondary;
}

static void check_overflow_counts(void)
{
    static uint8_t expected[BUCKETS];

    memset(expected, 0, sizeof expected);
    for (uint32_t b = 0; b < BUCKETS; b++)
        for (int s = 0; s < 2; s++) {
            int32_t id = table[b][s];
            if (id >= 0 && connections[id].in_secondary)
                expected[connections[id].primary]++;
        }
    for (uint32_t b = 0; b < BUCKETS; b++)
        if (expected[b] != overflow_count[b]) {
            fprintf(stderr, "placement: overflow count wrong at %u\n", b);
            exit(2);
        }
}

// ----------------------------------------------------------------------------
// Report
// ----------------------------------------------------------------------------

static void report(void)
{
    static const char *part_names[PART_COUNT] = {
        "state", "key", "second", "write", "total", "grouped"
    };
    double opens = (double)stats.opens;

    printf("configuration   depth %d, order %s, keys %s, secret %s, "
           "lifetime %.1f s, live %ld, seed %llu\n",
           config.depth,
           config.order == ORDER_FIFO ? "fifo" : "exponential",
           config.keys == KEYS_UNIFORM ? "uniform" : "structured",
           config.zero_secret ? "zero" : "random",
           config.lifetime, config.live_target,
           (unsigned long long)config.seed);
    printf("traffic         %d hits and %d misses per open\n",
           config.hits_per_open, config.misses_per_open);
    printf("opens           %llu\n", (unsigned long long)stats.opens);
    printf("refused         %llu  (%.4f %%), with free secondary slot "
           "blocked by count 7: %llu\n",
           (unsigned long long)stats.refused,
           opens > 0 ? 100.0 * (double)stats.refused / opens : 0.0,
           (unsigned long long)stats.refused_overflow);
    printf("placed in S     %.4f of opens\n",
           opens > 0 ? (double)stats.placed_secondary / opens : 0.0);
    printf("in secondary    %.4f of entries (mean of %llu samples)\n",
           stats.sample_entries ?
               (double)stats.sample_secondary / (double)stats.sample_entries
               : 0.0,
           (unsigned long long)stats.samples);
    printf("table entries   mean %.0f, max %ld (live %ld plus expired "
           "awaiting the sweep)\n",
           stats.table_entries_samples ?
               (double)stats.table_entries_sum /
                   (double)stats.table_entries_samples : 0.0,
           stats.max_table_entries, config.live_target);
    printf("move jobs       %llu (%.5f per open), found %llu\n",
           (unsigned long long)stats.move_jobs,
           opens > 0 ? (double)stats.move_jobs / opens : 0.0,
           (unsigned long long)stats.move_jobs_found);
    printf("moves           %llu (%.5f per open), paths of depth 1 %llu, "
           "depth 2 %llu\n",
           (unsigned long long)stats.moves,
           opens > 0 ? (double)stats.moves / opens : 0.0,
           (unsigned long long)stats.moves_level[1],
           (unsigned long long)stats.moves_level[2]);
    printf("moves home      %llu (%.5f per open)\n",
           (unsigned long long)stats.moves_home,
           opens > 0 ? (double)stats.moves_home / opens : 0.0);
    printf("duplicate keys  %llu\n", (unsigned long long)stats.duplicate_keys);

    double seconds = (double)stats.opens * config.lifetime /
                     (double)config.live_target;

    // Stash and migration
    if (config.stash_entries > 0) {
        uint64_t samples = 0;
        for (int v = 0; v <= STASH_MAX; v++)
            samples += stats.stash_histogram[v];
        printf("stash           %d entries, %llu opens stashed (%.5f per open), "
               "%llu refused with the stash full\n",
               config.stash_entries, (unsigned long long)stats.stashed,
               opens > 0 ? (double)stats.stashed / opens : 0.0,
               (unsigned long long)stats.stash_full);
        printf("stash peak      %d\n", stats.stash_peak);
        printf("stash occupancy");
        for (int v = 0; v <= config.stash_entries; v++)
            if (stats.stash_histogram[v])
                printf(" %d:%.7f", v,
                       (double)stats.stash_histogram[v] / (double)samples);
        printf("\n");
        printf("stash residence mean %.3f ms, max %.3f ms over %llu entries\n",
               stats.residence_count ?
                   1e3 * stats.residence_sum / (double)stats.residence_count
                   : 0.0,
               1e3 * stats.residence_max,
               (unsigned long long)stats.residence_count);
        printf("stash hits      %llu, stash entries expired %llu\n",
               (unsigned long long)stats.stash_hits,
               (unsigned long long)stats.stash_expired);
        printf("migration jobs  %llu (%.5f per open), placed %llu, after a "
               "retry %llu, failed %llu, retried %llu\n",
               (unsigned long long)stats.migration_jobs,
               opens > 0 ? (double)stats.migration_jobs / opens : 0.0,
               (unsigned long long)stats.migration_placed,
               (unsigned long long)stats.placed_after_retry,
               (unsigned long long)stats.migration_failed,
               (unsigned long long)stats.migration_retries);
        printf("relocations     %llu (%.5f per open)\n",
               (unsigned long long)stats.relocations,
               opens > 0 ? (double)stats.relocations / opens : 0.0);
        printf("migration words %.4f reads and %.4f writes per open, "
               "%.0f reads/s and %.0f writes/s\n",
               opens > 0 ? (double)stats.migration_reads / opens : 0.0,
               opens > 0 ? (double)stats.migration_writes / opens : 0.0,
               seconds > 0 ? (double)stats.migration_reads / seconds : 0.0,
               seconds > 0 ? (double)stats.migration_writes / seconds : 0.0);
        printf("migration group %.4f reads per open, %.0f reads/s\n",
               opens > 0 ? (double)stats.migration_group_reads / opens : 0.0,
               seconds > 0 ? (double)stats.migration_group_reads / seconds
                           : 0.0);
    }

    printf("overflow count ");
    uint64_t total = 0;
    for (int v = 0; v <= OVERFLOW_MAX; v++)
        total += stats.overflow_histogram[v];
    for (int v = 0; v <= OVERFLOW_MAX; v++)
        printf(" %d:%.6f", v,
               total ? (double)stats.overflow_histogram[v] / (double)total
                     : 0.0);
    printf("\n");
    printf("count reaches 7 %llu times, opens blocked by count 7 %llu\n",
           (unsigned long long)stats.overflow_to_max,
           (unsigned long long)stats.blocked_by_overflow);

    printf("sweep           %.0f reads/s (%.0f as groups), %.0f writes/s, "
           "%llu entries freed\n",
           seconds > 0 ? (double)stats.sweep_reads / seconds : 0.0,
           seconds > 0 ? (double)stats.sweep_group_reads / seconds : 0.0,
           seconds > 0 ? (double)stats.sweep_writes / seconds : 0.0,
           (unsigned long long)stats.swept_entries);

    printf("%-8s %10s", "class", "lookups");
    for (int p = 0; p < PART_COUNT; p++)
        printf(" %7s %5s", part_names[p], "p9999");
    printf("\n");
    for (int k = 0; k < CLASS_COUNT; k++) {
        class_stats_t *c = &class_stats[k];
        printf("%-8s %10llu", class_names[k], (unsigned long long)c->count);
        for (int p = 0; p < PART_COUNT; p++) {
            double mean = c->count ? (double)c->sum[p] / (double)c->count : 0;
            printf(" %7.4f %5d", mean,
                   c->count ? percentile(c->histogram[p], c->count, 0.9999)
                            : 0);
        }
        printf("\n");
    }

    // Every lookup together, the mix of the run
    uint64_t lookups = 0, sums[PART_COUNT] = { 0 };
    for (int k = 0; k < CLASS_COUNT; k++) {
        if (k == CLASS_MIGRATION)
            continue;
        lookups += class_stats[k].count;
        for (int p = 0; p < PART_COUNT; p++)
            sums[p] += class_stats[k].sum[p];
    }
    printf("all lookups     %llu, %.4f words: %.4f state, %.4f key, "
           "%.4f write, %.4f secondary, %.4f as groups\n",
           (unsigned long long)lookups,
           lookups ? (double)sums[PART_TOTAL] / (double)lookups : 0.0,
           lookups ? (double)sums[PART_STATE] / (double)lookups : 0.0,
           lookups ? (double)sums[PART_KEY] / (double)lookups : 0.0,
           lookups ? (double)sums[PART_WRITE] / (double)lookups : 0.0,
           lookups ? (double)sums[PART_SECONDARY] / (double)lookups : 0.0,
           lookups ? (double)sums[PART_GROUPED] / (double)lookups : 0.0);

    // Per class, maximum words
    for (int k = 0; k < CLASS_COUNT; k++) {
        class_stats_t *c = &class_stats[k];
        int maximum = 0, grouped = 0;
        for (int v = 0; v < HISTOGRAM_SIZE; v++) {
            if (c->histogram[PART_TOTAL][v])
                maximum = v;
            if (c->histogram[PART_GROUPED][v])
                grouped = v;
        }
        printf("max words %-8s %d, %d as groups\n", class_names[k], maximum,
               grouped);
    }
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

static void usage(void)
{
    fprintf(stderr,
            "usage: placement [--seed N] [--depth 0|1|2] [--order exp|fifo]\n"
            "                 [--keys uniform|structured] [--zero-secret]\n"
            "                 [--lifetime S] [--live N] [--opens N]\n"
            "                 [--hits N] [--misses N] [--max-refused PERCENT]\n"
            "                 [--stash 0..%d] [--hash-vectors N]\n", STASH_MAX);
    exit(1);
}

static void hash_vectors(int count)
{
    for (int i = 0; i < count; i++) {
        unsigned path;
        u128 key = new_key(&path);
        uint32_t primary, secondary;

        hash_buckets(key, path, &primary, &secondary);
        printf("secret ");
        print_hex128(secret);
        printf(" path %u key ", path);
        print_hex128(key);
        printf(" hash ");
        print_hex128(hash_state(key, path));
        printf(" primary %05x secondary %05x\n", primary, secondary);
    }
}

int main(int argc, char **argv)
{
    int vectors = 0;

    for (int i = 1; i < argc; i++) {
        const char *a = argv[i];
        const char *v = i + 1 < argc ? argv[i + 1] : NULL;

        if (!strcmp(a, "--zero-secret")) {
            config.zero_secret = 1;
            continue;
        }
        if (!v)
            usage();
        i++;
        if (!strcmp(a, "--stash"))
            config.stash_entries = atoi(v);
        else if (!strcmp(a, "--seed"))
            config.seed = strtoull(v, NULL, 0);
        else if (!strcmp(a, "--depth"))
            config.depth = atoi(v);
        else if (!strcmp(a, "--order") && !strcmp(v, "exp"))
            config.order = ORDER_EXPONENTIAL;
        else if (!strcmp(a, "--order") && !strcmp(v, "fifo"))
            config.order = ORDER_FIFO;
        else if (!strcmp(a, "--keys") && !strcmp(v, "uniform"))
            config.keys = KEYS_UNIFORM;
        else if (!strcmp(a, "--keys") && !strcmp(v, "structured"))
            config.keys = KEYS_STRUCTURED;
        else if (!strcmp(a, "--lifetime"))
            config.lifetime = atof(v);
        else if (!strcmp(a, "--live"))
            config.live_target = atol(v);
        else if (!strcmp(a, "--opens"))
            config.churn_opens = atol(v);
        else if (!strcmp(a, "--hits"))
            config.hits_per_open = atoi(v);
        else if (!strcmp(a, "--misses"))
            config.misses_per_open = atoi(v);
        else if (!strcmp(a, "--max-refused"))
            config.max_refused = atof(v);
        else if (!strcmp(a, "--hash-vectors"))
            vectors = atoi(v);
        else
            usage();
    }
    if (config.depth < 0 || config.depth > 2 || config.lifetime <= 0 ||
        config.live_target <= 0 || config.live_target > 2 * BUCKETS ||
        config.stash_entries < 0 || config.stash_entries > STASH_MAX)
        usage();

    build_byte_sbox();
    rng_seed(config.seed);
    secret = config.zero_secret ? 0 :
             ((u128)rng_next() << 64) | rng_next();

    if (vectors) {
        hash_vectors(vectors);
        return 0;
    }

    // Allocation
    pool_size = 2 * BUCKETS + STASH_MAX + 16;
    connections = calloc((size_t)pool_size, sizeof *connections);
    free_ids = malloc((size_t)pool_size * sizeof *free_ids);
    live = malloc((size_t)pool_size * sizeof *live);
    fifo_size = pool_size;
    fifo = malloc((size_t)fifo_size * sizeof *fifo);
    if (!connections || !free_ids || !live || !fifo) {
        fprintf(stderr, "placement: out of memory\n");
        return 2;
    }
    for (long i = pool_size - 1; i >= 0; i--)
        free_ids[free_count++] = (int32_t)i;
    memset(table, 0xFF, sizeof table);

    double step = config.lifetime / (double)config.live_target;

    // Fill without expiry
    long fill_refused = 0;
    while (live_count < config.live_target) {
        uint64_t before = stats.refused;
        measuring = 1;
        open_connection();
        measuring = 0;
        if (config.stash_entries > 0)
            migration_job();
        if (stats.refused != before)
            fill_refused++;
        if (stats.refused > (uint64_t)config.live_target)
            break;
    }
    printf("fill            %ld live after %llu opens, %ld refused\n",
           live_count, (unsigned long long)stats.opens, fill_refused);
    memset(&stats, 0, sizeof stats);
    memset(class_stats, 0, sizeof class_stats);

    // Warm-up churn, three lifetimes, not measured
    for (long n = 0; n < 3 * config.live_target; n++) {
        if (live_count >= config.live_target)
            expire_one();
        advance_time(step);
        open_connection();
        for (int h = 0; h < config.hits_per_open && live_count > 0; h++)
            hit_connection();
    }

    // Measured churn
    measuring = 1;
    long next_sample = 0;
    for (long n = 0; n < config.churn_opens; n++) {
        if (live_count >= config.live_target)
            expire_one();
        advance_time(step);
        open_connection();
        for (int h = 0; h < config.hits_per_open && live_count > 0; h++)
            hit_connection();
        for (int m = 0; m < config.misses_per_open; m++)
            miss_lookup();

        stats.stash_histogram[stash_count]++;
        stats.table_entries_sum += (uint64_t)table_entries;
        stats.table_entries_samples++;
        if (table_entries > stats.max_table_entries)
            stats.max_table_entries = table_entries;
        if (n >= next_sample) {
            sample_table();
            next_sample += 65536;
        }
    }
    check_overflow_counts();
    report();

    // Refusal limit
    double refused = stats.opens ? 100.0 * (double)stats.refused /
                                   (double)stats.opens : 100.0;
    if (config.max_refused >= 0 && refused > config.max_refused) {
        printf("FAIL            refused %.4f %% above the limit of %.4f %%\n",
               refused, config.max_refused);
        return 3;
    }
    if (config.max_refused >= 0)
        printf("PASS            refused %.4f %% within the limit of %.4f %%\n",
               refused, config.max_refused);
    return 0;
}
