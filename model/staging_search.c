/*
 * Staging search: a C port of model/staging.py (receiver, staging unit and write path of the eight
 * links) for wide searches over link schedules under the link contract, with words every other
 * cycle or later, single or longer idle cycles between words, and at least 8 idle cycles between
 * mPackets. It gives the same results as the Python model, cycle for cycle, on the schedules that
 * both run (compare with --dump and the Python model's simulate()).
 *
 *   --family   the lock-step family of the Python model
 *   --search   random schedules, then hill climbs that lower the least slack of each loss condition
 *              (overrun, start while the last line waits, last line after the next frame's drop)
 *   --dump     random schedules with their results as JSON lines
 *
 * A run repeats exactly for a given seed and thread count.
 */
#define _POSIX_C_SOURCE 200809L

#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#define LINKS 8
#define PACKET_GAP 8
#define LAST_LINE_LIMIT (PACKET_GAP + 2)

#define EV_START 0
#define EV_END 1

#define QUEUE_SIZE 8
#define MAX_LOSSES 32
#define MAX_PENDING 16
#define MAX_PACKETS 12
#define MAX_WORDS 384
#define MAX_LINK_CYCLES 6000
#define MAX_SLOTS (MAX_LINK_CYCLES + 64)
#define MAX_THREADS 4
#define NO_SLACK 999
#define CONDITIONS 3

enum order { ORDER_WAITING, ORDER_LAST_FIRST, ORDER_ROUND_ROBIN, ORDER_AGE, ORDER_WAITING_AGE, ORDERS };
static const char *order_names[] = {"waiting", "last-first", "round-robin", "age", "waiting-age"};

enum loss_kind { LOSS_OVERRUN, LOSS_START, LOSS_LAST };
static const char *loss_names[] = {"overrun", "start while the last line waits",
                                   "last line after the next frame's drop"};

/* slack conditions, one for each kind of loss */
enum condition { COND_OVERRUN, COND_START, COND_LAST };
static const char *condition_names[] = {"overrun", "start", "last line"};

enum error {
    ERR_NONE,
    ERR_SOP_OPEN,
    ERR_EMPTY,
    ERR_SHORT,
    ERR_EXPRESS_FRAGMENT,
    ERR_LENGTH,
};
static const char *error_names[] = {"", "sop inside an open mPacket", "mPacket without frame bytes",
                                    "short mPacket", "express fragment", "schedule too long"};

struct port_word {
    unsigned char valid, sop, eop, bytes, kind, final;
};

struct event {
    signed char valid, express, type;
};

struct receiver_output {
    int word_valid, word_express, count;
    struct event event;
};

/* receiver */

struct receiver {
    struct port_word in_word;
    int packet_live, packet_express, held_valid, tail_valid;
    struct event queue[QUEUE_SIZE];
    int queue_count;
    struct event pushes[2];
    int push_count;
    int next_live, next_express, next_held, next_tail;
    struct receiver_output output;
};

static void receiver_init(struct receiver *receiver)
{
    memset(receiver, 0, sizeof *receiver);
}

static void receiver_push(struct receiver *receiver, int express, int type)
{
    struct event event = {1, (signed char)express, (signed char)type};
    receiver->pushes[receiver->push_count++] = event;
}

static int receiver_evaluate(struct receiver *receiver)
{
    const struct port_word *word = &receiver->in_word;
    int sop_word = word->valid && word->sop;
    int data_word = word->valid && !word->sop && receiver->packet_live;
    int pass_head = 0;
    int word_valid, count;

    receiver->push_count = 0;
    receiver->next_live = receiver->packet_live;
    receiver->next_express = receiver->packet_express;
    receiver->next_held = receiver->held_valid;
    receiver->next_tail = 0;
    if (sop_word) {
        if (receiver->packet_live)
            return ERR_SOP_OPEN;
        if (word->eop)
            return ERR_EMPTY;
        receiver->next_held = 0;
        receiver->next_live = 1;
        receiver->next_express = word->kind == 'E';
        if (word->kind != 'C')
            receiver_push(receiver, receiver->next_express, EV_START);
    }
    if (data_word) {
        pass_head = receiver->held_valid;
        if (!word->eop) {
            receiver->next_held = 1;
        } else {
            if (!receiver->held_valid && word->bytes != 3)
                return ERR_SHORT;
            receiver->next_live = 0;
            receiver->next_held = 0;
            if (word->final) {
                receiver_push(receiver, receiver->packet_express, EV_END);
                receiver->next_tail = 1;
            } else if (receiver->packet_express) {
                return ERR_EXPRESS_FRAGMENT;
            }
        }
    }
    word_valid = receiver->tail_valid || (data_word && pass_head);
    if (receiver->tail_valid)
        count = 4;
    else if (word->valid && word->eop)
        count = word->bytes + 1;
    else
        count = 4;
    receiver->output.word_valid = word_valid;
    receiver->output.word_express = receiver->packet_express;
    receiver->output.count = count;
    if (receiver->queue_count) {
        receiver->output.event = receiver->queue[0];
    } else {
        struct event none = {0, 0, 0};
        receiver->output.event = none;
    }
    return ERR_NONE;
}

static void receiver_update(struct receiver *receiver, const struct port_word *slot)
{
    int index;

    if (receiver->queue_count) {
        for (index = 1; index < receiver->queue_count; index++)
            receiver->queue[index - 1] = receiver->queue[index];
        receiver->queue_count--;
    }
    for (index = 0; index < receiver->push_count; index++)
        receiver->queue[receiver->queue_count++] = receiver->pushes[index];
    receiver->packet_live = receiver->next_live;
    receiver->packet_express = receiver->next_express;
    receiver->held_valid = receiver->next_held;
    receiver->tail_valid = receiver->next_tail;
    receiver->in_word = *slot;
}

/* staging control, class 0 preemptable and 1 express */

struct stage {
    int offset[2], complete[2], slot[2], dead[2], flush[2];
    int full_valid, full_express, full_last, full_slot;
    int side_valid, side_class;
    int word_class_last;
    struct receiver_output inputs;
    int start_now[2], end_now[2], alive[2];
    int lost_count;
    int lost_kind[3], lost_class[3];
    int loaded;
    int word_move, next_side_valid;
};

struct request {
    int valid, bank, last, express;
};

static void stage_init(struct stage *stage)
{
    memset(stage, 0, sizeof *stage);
    stage->dead[0] = stage->dead[1] = 1;
}

static struct request stage_request(struct stage *stage, const struct receiver_output *inputs)
{
    const struct event *event = &inputs->event;
    struct request request;
    int c;

    stage->inputs = *inputs;
    for (c = 0; c < 2; c++) {
        stage->start_now[c] = event->valid && event->type == EV_START && event->express == c;
        stage->end_now[c] = event->valid && event->type == EV_END && event->express == c;
        stage->alive[c] = stage->start_now[c] || !stage->dead[c];
    }
    request.valid = stage->full_valid;
    request.bank = stage->full_slot & 1;
    request.last = stage->full_last;
    request.express = stage->full_express;
    return request;
}

static int stage_waiting(const struct stage *stage)
{
    return stage->side_valid || stage->flush[0] || stage->flush[1] || stage->complete[stage->word_class_last];
}

static void stage_evaluate(struct stage *stage, int grant)
{
    const struct receiver_output *inputs = &stage->inputs;
    const int *start_now = stage->start_now, *end_now = stage->end_now, *alive = stage->alive;
    int word_valid = inputs->word_valid;
    int word_class = inputs->word_express ? 1 : 0;
    int word_take = word_valid && alive[word_class];
    int word_offset = start_now[word_class] ? 0 : stage->offset[word_class];
    int held_line = !start_now[word_class] && stage->complete[word_class];
    int word_slot = start_now[word_class] ? 0 : stage->slot[word_class];
    int word_slot_next = word_slot == 0 ? 2 : word_slot + 1;
    int word_end = word_offset + inputs->count;
    int spill = !held_line && 16 < word_end;
    int exact = !held_line && word_end == 16;
    int word_move = word_take && (held_line || spill);
    int offset_after = word_end & 15;
    int offset_now[2], complete_now[2], flush_want[2], parked[2], flush_ready[2], load_flush[2];
    int unpark[2];
    int full_free, load_move, park_now, overrun_now, unpark_word, unpark_idle, load_class, other;
    int full_load, full_slot_next, next_full_valid, next_side_valid, next_side_class;
    int c;

    for (c = 0; c < 2; c++) {
        offset_now[c] = start_now[c] ? 0 : stage->offset[c];
        complete_now[c] = !start_now[c] && stage->complete[c];
    }
    if (word_take) {
        offset_now[word_class] = offset_after;
        complete_now[word_class] = exact;
    }
    for (c = 0; c < 2; c++)
        flush_want[c] = alive[c] && !start_now[c] && (stage->flush[c] || end_now[c]);

    for (c = 0; c < 2; c++) {
        parked[c] = stage->side_valid && stage->side_class == c;
        flush_ready[c] = flush_want[c] && !parked[c];
    }
    full_free = !stage->full_valid || grant;
    load_move = word_move && full_free;
    park_now = word_move && !full_free && !stage->side_valid;
    overrun_now = word_move && !full_free && stage->side_valid;
    unpark_word = load_move && parked[word_class];
    unpark_idle = stage->side_valid && alive[stage->side_class] && !start_now[stage->side_class] && full_free &&
                  !word_valid;
    if (word_valid)
        load_class = word_class;
    else if (stage->side_valid)
        load_class = stage->side_class;
    else
        load_class = flush_want[1] ? 1 : 0;
    other = !word_move && !unpark_idle && full_free;
    for (c = 0; c < 2; c++)
        load_flush[c] = other && flush_ready[c] && load_class == c;
    full_load = load_move || unpark_idle || load_flush[0] || load_flush[1];

    stage->lost_count = 0;
    if (overrun_now) {
        stage->lost_kind[stage->lost_count] = LOSS_OVERRUN;
        stage->lost_class[stage->lost_count++] = word_class;
    }
    for (c = 0; c < 2; c++) {
        if (start_now[c] && (stage->flush[c] || parked[c])) {
            stage->lost_kind[stage->lost_count] = LOSS_START;
            stage->lost_class[stage->lost_count++] = c;
        }
    }
    stage->loaded = full_load;
    stage->word_move = word_move;

    /* next state */
    full_slot_next = word_valid ? word_slot : stage->slot[load_class];
    next_full_valid = full_load || (stage->full_valid && !grant &&
                                    !(overrun_now && stage->full_express == word_class && !stage->full_last));
    for (c = 0; c < 2; c++)
        unpark[c] = (unpark_idle && stage->side_class == c) || (unpark_word && word_class == c);
    next_side_valid = park_now || (stage->side_valid && !unpark[0] && !unpark[1] && alive[stage->side_class] &&
                                   !start_now[stage->side_class]);
    next_side_class = park_now ? word_class : stage->side_class;
    for (c = 0; c < 2; c++) {
        int flushed = load_flush[c];
        int moved = (load_move && word_class == c) || (unpark_idle && stage->side_class == c);
        int offset_next = offset_now[c];
        int complete_next = complete_now[c];
        int slot_next = start_now[c] ? 0 : stage->slot[c];
        int dead_next = !alive[c];
        int flush_next = flush_want[c] && !flushed;

        if (moved)
            slot_next = stage->slot[c] == 0 ? 2 : stage->slot[c] + 1;
        if (moved && word_class == c && word_valid)
            slot_next = word_slot_next;
        if (park_now && word_class == c)
            complete_next = 1;
        if (unpark_idle && stage->side_class == c)
            complete_next = 0;
        if (overrun_now && word_class == c)
            dead_next = 1;
        if (!alive[c] || flushed) {
            offset_next = 0;
            complete_next = 0;
        }
        stage->offset[c] = offset_next;
        stage->complete[c] = complete_next;
        stage->slot[c] = slot_next;
        stage->dead[c] = dead_next;
        stage->flush[c] = flush_next;
    }
    if (full_load) {
        stage->full_express = load_class;
        stage->full_last = !(word_move || unpark_idle);
        stage->full_slot = full_slot_next;
    }
    stage->full_valid = next_full_valid;
    stage->side_valid = next_side_valid;
    stage->side_class = next_side_class;
    stage->next_side_valid = next_side_valid;
    if (word_valid)
        stage->word_class_last = word_class;
}

/* write path */

struct write_path {
    enum order order;
    int last_winner[2];
    int granted[LINKS];
    /* age orders: links from oldest to youngest backlog */
    int rank[LINKS];
};

static int round_robin(const int *requests, int last)
{
    int step;

    for (step = 1; step <= LINKS; step++) {
        int index = (last + step) % LINKS;
        if (requests[index])
            return index;
    }
    return -1;
}

static void write_path_arbitrate(struct write_path *path, const struct request *requests, const int *waiting,
                                 int *grants)
{
    int bank, link;
    int age_order = path->order == ORDER_AGE || path->order == ORDER_WAITING_AGE;

    for (link = 0; link < LINKS; link++)
        grants[link] = 0;
    for (bank = 0; bank < 2; bank++) {
        int on_bank[LINKS], urgent[LINKS], any_urgent = 0, winner = -1;

        for (link = 0; link < LINKS; link++) {
            on_bank[link] = requests[link].valid && requests[link].bank == bank;
            if (path->order == ORDER_WAITING || path->order == ORDER_WAITING_AGE)
                urgent[link] = on_bank[link] && waiting[link];
            else if (path->order == ORDER_LAST_FIRST)
                urgent[link] = on_bank[link] && (requests[link].last || path->granted[link]);
            else
                urgent[link] = 0;
            any_urgent |= urgent[link];
        }
        if (age_order) {
            const int *set = any_urgent ? urgent : on_bank;
            int r;
            for (r = 0; r < LINKS; r++) {
                if (set[path->rank[r]]) {
                    winner = path->rank[r];
                    break;
                }
            }
        } else {
            winner = round_robin(any_urgent ? urgent : on_bank, path->last_winner[bank]);
        }
        if (winner >= 0) {
            grants[winner] = 1;
            path->last_winner[bank] = winner;
        }
    }
    for (link = 0; link < LINKS; link++)
        path->granted[link] = grants[link];
    if (age_order) {
        /* a link that still asks and was not served, or was served with another line ready behind it,
           keeps its place; idle links follow in their order, then the links served and left idle */
        int next[LINKS], count = 0, group, r;
        for (group = 2; group >= 0; group--) {
            for (r = 0; r < LINKS; r++) {
                int l = path->rank[r];
                int keep = requests[l].valid && (!grants[l] || waiting[l]);
                int served = requests[l].valid && grants[l] && !waiting[l];
                int cls = keep ? 2 : (served ? 0 : 1);
                if (cls == group)
                    next[count++] = l;
            }
        }
        memcpy(path->rank, next, sizeof next);
    }
}

/* simulation */

struct link_slots {
    int length;
    struct port_word word[MAX_SLOTS];
};

struct loss {
    int cycle, link, line_class, kind;
};

struct place {
    int cycle, link, line_class;
};

struct result {
    int error;
    int worst_wait[2];
    int worst_line_valid;
    int worst_line_cycle, worst_line_link, worst_line_bank, worst_line_wait, worst_line_last, worst_line_express;
    int worst_last;
    int loss_count;
    struct loss losses[MAX_LOSSES];
    int lines;
    int slack[CONDITIONS];
    struct place slack_at[CONDITIONS];
    int pressure[CONDITIONS];
};

/* a granted line still owed its overrun deadline: the word move that would have found both registers busy */
struct pending_line {
    int grant_cycle, moves_left, line_class;
};

static void note_slack(struct result *result, int condition, int slack, int cycle, int link, int line_class)
{
    if (slack < result->slack[condition]) {
        result->slack[condition] = slack;
        result->slack_at[condition].cycle = cycle;
        result->slack_at[condition].link = link;
        result->slack_at[condition].line_class = line_class;
    }
    if (slack <= 6)
        result->pressure[condition] += slack < 0 ? 128 : 1 << (6 - slack);
}

static void add_loss(struct result *result, int cycle, int link, int line_class, int kind)
{
    if (result->loss_count < MAX_LOSSES) {
        struct loss *loss = &result->losses[result->loss_count];
        loss->cycle = cycle;
        loss->link = link;
        loss->line_class = line_class;
        loss->kind = kind;
    }
    result->loss_count++;
}

static void simulate(const struct link_slots *slots, enum order order, int extra, struct result *result)
{
    struct receiver receivers[LINKS];
    struct stage stages[LINKS];
    struct write_path path;
    struct port_word idle = {0, 0, 0, 0, 0, 0};
    int since[LINKS];
    int ended[LINKS][2];
    int load_cycle[LINKS], load_side_free[LINKS];
    int busy_last[LINKS][2];
    struct pending_line pending[LINKS][MAX_PENDING];
    int pending_count[LINKS];
    int length = 0, cycle, link, c;

    memset(result, 0, sizeof *result);
    for (c = 0; c < CONDITIONS; c++)
        result->slack[c] = NO_SLACK;
    for (link = 0; link < LINKS; link++) {
        if (slots[link].length > length)
            length = slots[link].length;
        receiver_init(&receivers[link]);
        stage_init(&stages[link]);
        since[link] = -1;
        ended[link][0] = ended[link][1] = -1;
        busy_last[link][0] = busy_last[link][1] = -1;
        load_cycle[link] = -1;
        load_side_free[link] = 1;
        pending_count[link] = 0;
    }
    length += extra;
    path.order = order;
    path.last_winner[0] = path.last_winner[1] = 0;
    for (link = 0; link < LINKS; link++)
        path.rank[link] = link;
    memset(path.granted, 0, sizeof path.granted);

    for (cycle = 0; cycle < length; cycle++) {
        struct request requests[LINKS];
        int waiting[LINKS], grants[LINKS];

        for (link = 0; link < LINKS; link++) {
            int error = receiver_evaluate(&receivers[link]);
            if (error) {
                result->error = error;
                return;
            }
        }
        for (link = 0; link < LINKS; link++)
            requests[link] = stage_request(&stages[link], &receivers[link].output);
        for (link = 0; link < LINKS; link++)
            waiting[link] = stage_waiting(&stages[link]);
        write_path_arbitrate(&path, requests, waiting, grants);

        for (link = 0; link < LINKS; link++) {
            struct stage *stage = &stages[link];
            const struct event *event = &receivers[link].output.event;
            const struct request *request = &requests[link];
            int index;

            if (event->valid && event->type == EV_END)
                ended[link][(int)event->express] = cycle;
            if (grants[link] && request->last && ended[link][request->express] >= 0) {
                int lag = cycle - ended[link][request->express];
                ended[link][request->express] = -1;
                if (lag > result->worst_last)
                    result->worst_last = lag;
                note_slack(result, COND_LAST, LAST_LINE_LIMIT - lag, cycle, link, request->express);
                if (lag > LAST_LINE_LIMIT)
                    add_loss(result, cycle, link, request->express, LOSS_LAST);
            }
            if (request->valid && since[link] < 0)
                since[link] = cycle;
            if (grants[link]) {
                int wait = cycle - since[link];
                result->lines++;
                if (wait > result->worst_wait[request->bank]) {
                    result->worst_wait[request->bank] = wait;
                    result->worst_line_valid = 1;
                    result->worst_line_cycle = cycle;
                    result->worst_line_link = link;
                    result->worst_line_bank = request->bank;
                    result->worst_line_wait = wait;
                    result->worst_line_last = request->last;
                    result->worst_line_express = request->express;
                }
                since[link] = -1;
            }

            /* start slack: cycles between the last cycle that a line of the class waited and its next start */
            for (c = 0; c < 2; c++) {
                int waits = stage->flush[c] || (stage->side_valid && stage->side_class == c);
                if (stage->start_now[c] && !waits && busy_last[link][c] >= 0)
                    note_slack(result, COND_START, cycle - busy_last[link][c] - 1, cycle, link, c);
                if (waits || stage->end_now[c])
                    busy_last[link][c] = cycle;
            }

            /* overrun slack: a granted line counts the word moves that it could still have absorbed */
            if (grants[link] && load_cycle[link] >= 0 && pending_count[link] < MAX_PENDING) {
                struct pending_line *line = &pending[link][pending_count[link]++];
                line->grant_cycle = cycle;
                line->moves_left = load_side_free[link] ? 1 : 0;
                line->line_class = request->express;
                load_cycle[link] = -1;
            }

            stage_evaluate(stage, grants[link]);

            if (stage->word_move) {
                int kept = 0;
                for (index = 0; index < pending_count[link]; index++) {
                    struct pending_line *line = &pending[link][index];
                    if (line->moves_left == 0)
                        note_slack(result, COND_OVERRUN, cycle - line->grant_cycle, cycle, link, line->line_class);
                    else
                        pending[link][kept++] = (struct pending_line){line->grant_cycle, line->moves_left - 1,
                                                                      line->line_class};
                }
                pending_count[link] = kept;
            }
            if (stage->loaded)
                load_cycle[link] = cycle;
            if (load_cycle[link] >= 0)
                load_side_free[link] = !stage->next_side_valid;

            for (index = 0; index < stage->lost_count; index++) {
                add_loss(result, cycle, link, stage->lost_class[index], stage->lost_kind[index]);
                if (stage->lost_kind[index] == LOSS_OVERRUN)
                    note_slack(result, COND_OVERRUN, -1, cycle, link, stage->lost_class[index]);
                else
                    note_slack(result, COND_START, -1, cycle, link, stage->lost_class[index]);
            }
            if (stage->lost_count && since[link] >= 0 && !stage->full_valid)
                since[link] = -1;
        }
        for (link = 0; link < LINKS; link++)
            receiver_update(&receivers[link], cycle < slots[link].length ? &slots[link].word[cycle] : &idle);
    }
}

/* schedules: each link sends its mPackets after an idle offset */

struct packet {
    unsigned char kind, final;
    short payload;
    short gap_after;
    unsigned char word_gap[MAX_WORDS];
};

struct link_schedule {
    int offset;
    int count;
    struct packet packets[MAX_PACKETS];
};

struct schedule {
    struct link_schedule link[LINKS];
};

static int packet_words(const struct packet *packet)
{
    return 1 + (packet->payload + 3) / 4;
}

static int link_cycles(const struct link_schedule *link)
{
    int cycles = link->offset, index, word;

    for (index = 0; index < link->count; index++) {
        const struct packet *packet = &link->packets[index];
        int words = packet_words(packet);
        cycles += words + PACKET_GAP + packet->gap_after;
        for (word = 0; word < words - 1; word++)
            cycles += 1 + packet->word_gap[word];
    }
    return cycles;
}

static int packet_end_cycle(const struct link_schedule *link, int last)
{
    int cycles = link->offset, index, word;

    for (index = 0; index <= last; index++) {
        const struct packet *packet = &link->packets[index];
        int words = packet_words(packet);
        for (word = 0; word < words - 1; word++)
            cycles += 1 + packet->word_gap[word];
        if (index == last)
            return cycles + words - 1;
        cycles += words + PACKET_GAP + packet->gap_after;
    }
    return cycles;
}

/* the link contract at the port: frames of 64 to 1,518 bytes, one preemptable frame open at a time */
static int link_valid(const struct link_schedule *link)
{
    int open = 0, frame_bytes = 0, index;

    if (link->offset < 0 || link->count < 0 || link->count > MAX_PACKETS)
        return 0;
    for (index = 0; index < link->count; index++) {
        const struct packet *packet = &link->packets[index];
        int data = packet->payload - 4;

        if (packet->payload < 4 || packet->payload > 1518 || packet->gap_after < 0)
            return 0;
        switch (packet->kind) {
        case 'E':
            if (!packet->final || packet->payload < 64)
                return 0;
            break;
        case 'S':
            if (open)
                return 0;
            if (packet->final) {
                if (packet->payload < 64)
                    return 0;
            } else {
                open = 1;
                frame_bytes = data;
            }
            break;
        case 'C':
            if (!open)
                return 0;
            if (packet->final) {
                if (frame_bytes + packet->payload < 64 || frame_bytes + packet->payload > 1518)
                    return 0;
                open = 0;
            } else {
                frame_bytes += data;
                if (frame_bytes + 4 > 1518)
                    return 0;
            }
            break;
        default:
            return 0;
        }
    }
    if (open)
        return 0;
    return link_cycles(link) <= MAX_LINK_CYCLES;
}

static int schedule_valid(const struct schedule *schedule)
{
    int link;

    for (link = 0; link < LINKS; link++)
        if (!link_valid(&schedule->link[link]))
            return 0;
    return 1;
}

static void build_slots(const struct schedule *schedule, struct link_slots *slots)
{
    int link, index, word, gap;

    for (link = 0; link < LINKS; link++) {
        const struct link_schedule *source = &schedule->link[link];
        struct link_slots *target = &slots[link];
        int length = 0;

        memset(target->word, 0, sizeof(struct port_word) * (size_t)(link_cycles(source) + 1));
        length = source->offset;
        for (index = 0; index < source->count; index++) {
            const struct packet *packet = &source->packets[index];
            int words = packet_words(packet);
            for (word = 0; word < words; word++) {
                int last = word == words - 1;
                struct port_word *slot = &target->word[length++];
                slot->valid = 1;
                slot->sop = word == 0;
                slot->eop = last;
                slot->bytes = last ? (packet->payload - 1) % 4 : 3;
                slot->kind = packet->kind;
                slot->final = packet->final;
                if (!last)
                    for (gap = 0; gap < 1 + packet->word_gap[word]; gap++)
                        length++;
            }
            length += PACKET_GAP + packet->gap_after;
        }
        target->length = length;
    }
}

static int simulate_schedule(const struct schedule *schedule, struct link_slots *slots, enum order order,
                             int extra, struct result *result)
{
    if (!schedule_valid(schedule)) {
        memset(result, 0, sizeof *result);
        result->error = ERR_LENGTH;
        return 0;
    }
    build_slots(schedule, slots);
    simulate(slots, order, extra, result);
    return result->error == ERR_NONE;
}

/* json output in the item form of the staging model's port slots */

static void print_schedule_json(FILE *out, const struct schedule *schedule)
{
    int link, index, word;

    fputc('[', out);
    for (link = 0; link < LINKS; link++) {
        const struct link_schedule *source = &schedule->link[link];
        int first = 1;

        fprintf(out, "%s[", link ? ", " : "");
        if (source->offset) {
            fprintf(out, "[\"idle\", %d]", source->offset);
            first = 0;
        }
        for (index = 0; index < source->count; index++) {
            const struct packet *packet = &source->packets[index];
            int words = packet_words(packet);
            int plain = 1;

            for (word = 0; word < words - 1; word++)
                plain &= packet->word_gap[word] == 0;
            fprintf(out, "%s[\"packet\", \"%c\", %d, %s", first ? "" : ", ", packet->kind, packet->payload,
                    packet->final ? "true" : "false");
            if (!plain) {
                fputs(", [", out);
                for (word = 0; word < words - 1; word++)
                    fprintf(out, "%s%d", word ? ", " : "", packet->word_gap[word]);
                fputc(']', out);
            }
            fputc(']', out);
            first = 0;
            if (packet->gap_after)
                fprintf(out, ", [\"idle\", %d]", packet->gap_after);
        }
        fputc(']', out);
    }
    fputc(']', out);
}

static void print_loss_json(FILE *out, const struct loss *loss)
{
    fprintf(out, "{\"cycle\": %d, \"link\": %d, \"class\": \"%s\", \"kind\": \"%s\"}", loss->cycle, loss->link,
            loss->line_class ? "express" : "preemptable", loss_names[loss->kind]);
}

static void print_worst_line_json(FILE *out, const struct result *result)
{
    if (!result->worst_line_valid) {
        fputs("null", out);
        return;
    }
    fprintf(out, "{\"cycle\": %d, \"link\": %d, \"bank\": %d, \"wait\": %d, \"last\": %s, \"express\": %s}",
            result->worst_line_cycle, result->worst_line_link, result->worst_line_bank, result->worst_line_wait,
            result->worst_line_last ? "true" : "false", result->worst_line_express ? "true" : "false");
}

static void print_result_json(FILE *out, const struct result *result)
{
    int index, c;

    fprintf(out, "{\"worst_wait\": [%d, %d], \"worst_line\": ", result->worst_wait[0], result->worst_wait[1]);
    print_worst_line_json(out, result);
    fprintf(out, ", \"worst_last\": %d, \"losses\": [", result->worst_last);
    for (index = 0; index < result->loss_count && index < MAX_LOSSES; index++) {
        if (index)
            fputs(", ", out);
        print_loss_json(out, &result->losses[index]);
    }
    fprintf(out, "], \"lines\": %d, \"slack\": {", result->lines);
    for (c = 0; c < CONDITIONS; c++) {
        fprintf(out, "%s\"%s\": ", c ? ", " : "", condition_names[c]);
        if (result->slack[c] == NO_SLACK)
            fputs("null", out);
        else
            fprintf(out, "{\"cycles\": %d, \"cycle\": %d, \"link\": %d, \"class\": \"%s\"}", result->slack[c],
                    result->slack_at[c].cycle, result->slack_at[c].link,
                    result->slack_at[c].line_class ? "express" : "preemptable");
    }
    fputs("}}", out);
}

static int score_of(const struct result *result, int condition)
{
    int pressure = result->pressure[condition] > 999 ? 999 : result->pressure[condition];
    int slack = result->slack[condition] == NO_SLACK ? 99 : result->slack[condition];

    return slack * 1000 - pressure;
}

/* lock-step family of the staging model */

#define VICTIM_START 40
#define FAMILY_SIZE (2 * 4 * 2 * 2 * 37 * 60)

struct family_case {
    int victim, fragment, express, kind, length, offset;
};

static struct family_case family_case(long index)
{
    static const int victims[] = {7, 3};
    static const int fragments[] = {48, 45, 46, 47};
    static const int expresses[] = {68, 84};
    static const int kinds[] = {'E', 'S'};
    struct family_case result;

    result.offset = VICTIM_START + 10 + (int)(index % 60);
    index /= 60;
    result.length = 64 + (int)(index % 37);
    index /= 37;
    result.kind = kinds[index % 2];
    index /= 2;
    result.express = expresses[index % 2];
    index /= 2;
    result.fragment = fragments[index % 4];
    index /= 4;
    result.victim = victims[index % 2];
    return result;
}

static void set_packet(struct packet *packet, int kind, int payload, int final)
{
    memset(packet, 0, sizeof *packet);
    packet->kind = (unsigned char)kind;
    packet->payload = (short)payload;
    packet->final = (unsigned char)final;
}

static void family_schedule(const struct family_case *item, struct schedule *schedule)
{
    int link;

    memset(schedule, 0, sizeof *schedule);
    for (link = 0; link < LINKS; link++) {
        struct link_schedule *target = &schedule->link[link];
        if (link == item->victim) {
            target->offset = VICTIM_START;
            target->count = 3;
            set_packet(&target->packets[0], 'S', item->fragment + 4, 0);
            set_packet(&target->packets[1], 'E', item->express, 1);
            set_packet(&target->packets[2], 'C', 100, 1);
        } else {
            target->offset = item->offset;
            target->count = 1;
            set_packet(&target->packets[0], item->kind, item->length, 1);
        }
    }
}

static void print_case_json(FILE *out, const struct family_case *item)
{
    fprintf(out, "[%d, %d, %d, \"%c\", %d, %d]", item->victim, item->fragment, item->express, item->kind,
            item->length, item->offset);
}

/* threads */

struct work {
    long total, next, chunk;
    pthread_mutex_t lock;
    void (*run)(long index, void *state, void *shared);
    void *shared;
    size_t state_size;
    void (*state_init)(void *state, void *shared);
    void (*state_done)(void *state, void *shared);
};

static long work_take(struct work *work, long *end)
{
    long start;

    pthread_mutex_lock(&work->lock);
    start = work->next;
    work->next += work->chunk;
    pthread_mutex_unlock(&work->lock);
    *end = start + work->chunk < work->total ? start + work->chunk : work->total;
    return start;
}

static void *work_thread(void *argument)
{
    struct work *work = argument;
    void *state = calloc(1, work->state_size);
    long start, end, index;

    if (!state) {
        fprintf(stderr, "staging search: out of memory\n");
        exit(2);
    }
    if (work->state_init)
        work->state_init(state, work->shared);
    while ((start = work_take(work, &end)) < work->total)
        for (index = start; index < end; index++)
            work->run(index, state, work->shared);
    if (work->state_done)
        work->state_done(state, work->shared);
    free(state);
    return NULL;
}

static void work_run(struct work *work, int threads)
{
    pthread_t handles[MAX_THREADS];
    int index;

    pthread_mutex_init(&work->lock, NULL);
    work->next = 0;
    for (index = 0; index < threads; index++)
        if (pthread_create(&handles[index], NULL, work_thread, work)) {
            fprintf(stderr, "staging search: no thread\n");
            exit(2);
        }
    for (index = 0; index < threads; index++)
        pthread_join(handles[index], NULL);
    pthread_mutex_destroy(&work->lock);
}

/* family sweep, printed as the staging model prints it */

struct family_record {
    int worst_wait[2];
    int worst_last;
    int line_valid, line_cycle, line_link, line_bank, line_wait, line_last, line_express;
    int lost;
    struct loss loss;
    int error;
    int slack[CONDITIONS];
    int score[CONDITIONS];
};

struct family_shared {
    enum order order;
    struct family_record *records;
};

struct thread_buffers {
    struct schedule schedule;
    struct link_slots slots[LINKS];
    struct result result;
};

static void family_run(long index, void *state, void *shared_pointer)
{
    struct thread_buffers *buffers = state;
    struct family_shared *shared = shared_pointer;
    struct family_record *record = &shared->records[index];
    struct family_case item = family_case(index);
    struct result *result = &buffers->result;
    int c;

    family_schedule(&item, &buffers->schedule);
    simulate_schedule(&buffers->schedule, buffers->slots, shared->order, 30, result);
    record->error = result->error;
    record->worst_wait[0] = result->worst_wait[0];
    record->worst_wait[1] = result->worst_wait[1];
    record->worst_last = result->worst_last;
    record->line_valid = result->worst_line_valid;
    record->line_cycle = result->worst_line_cycle;
    record->line_link = result->worst_line_link;
    record->line_bank = result->worst_line_bank;
    record->line_wait = result->worst_line_wait;
    record->line_last = result->worst_line_last;
    record->line_express = result->worst_line_express;
    record->lost = result->loss_count > 0;
    if (record->lost)
        record->loss = result->losses[0];
    for (c = 0; c < CONDITIONS; c++) {
        record->slack[c] = result->slack[c];
        record->score[c] = score_of(result, c);
    }
}

static int case_compare(const void *left_pointer, const void *right_pointer)
{
    struct family_case left = family_case(*(const long *)left_pointer);
    struct family_case right = family_case(*(const long *)right_pointer);

    if (left.victim != right.victim)
        return left.victim - right.victim;
    if (left.fragment != right.fragment)
        return left.fragment - right.fragment;
    if (left.express != right.express)
        return left.express - right.express;
    if (left.kind != right.kind)
        return left.kind - right.kind;
    if (left.length != right.length)
        return left.length - right.length;
    return left.offset - right.offset;
}

static int max2(int left, int right)
{
    return left > right ? left : right;
}

static struct family_record *family_records(enum order order, int threads)
{
    struct family_shared shared;
    struct work work;

    shared.order = order;
    shared.records = calloc(FAMILY_SIZE, sizeof *shared.records);
    if (!shared.records)
        return NULL;
    memset(&work, 0, sizeof work);
    work.total = FAMILY_SIZE;
    work.chunk = 64;
    work.run = family_run;
    work.shared = &shared;
    work.state_size = sizeof(struct thread_buffers);
    work_run(&work, threads);
    return shared.records;
}

static int family_sweep(enum order order, int expect_loss, int parts, int threads)
{
    struct family_shared shared;
    int part_worst[64][2], part_last[64], part_has_case[64];
    long part_case[64], part_count[64];
    long *lost;
    long lost_count = 0, count = 0, index;
    int worst[2] = {0, 0}, worst_last = 0, best_part = -1, part, bank, failed;

    if (parts < 1 || parts > 64)
        return 2;
    shared.records = family_records(order, threads);
    lost = calloc(FAMILY_SIZE, sizeof *lost);
    if (!shared.records || !lost)
        return 2;

    /* the model's split into parts decides which schedule it names for the longest wait */
    for (part = 0; part < parts; part++) {
        part_worst[part][0] = part_worst[part][1] = 0;
        part_last[part] = 0;
        part_has_case[part] = 0;
        part_count[part] = 0;
        for (index = part; index < FAMILY_SIZE; index += parts) {
            const struct family_record *record = &shared.records[index];
            if (record->error) {
                fprintf(stderr, "staging search: schedule %ld: %s\n", index, error_names[record->error]);
                return 2;
            }
            part_count[part]++;
            part_last[part] = max2(part_last[part], record->worst_last);
            if (record->lost)
                lost[lost_count++] = index;
            for (bank = 0; bank < 2; bank++)
                if (record->worst_wait[bank] > part_worst[part][bank]) {
                    part_worst[part][bank] = record->worst_wait[bank];
                    if (part_worst[part][bank] >= max2(part_worst[part][0], part_worst[part][1])) {
                        part_has_case[part] = 1;
                        part_case[part] = index;
                    }
                }
        }
        count += part_count[part];
        for (bank = 0; bank < 2; bank++)
            worst[bank] = max2(worst[bank], part_worst[part][bank]);
        worst_last = max2(worst_last, part_last[part]);
        if (part_has_case[part] &&
            (best_part < 0 || max2(part_worst[part][0], part_worst[part][1]) >
                                  max2(part_worst[best_part][0], part_worst[best_part][1])))
            best_part = part;
    }
    qsort(lost, (size_t)lost_count, sizeof *lost, case_compare);

    printf("grant order %s: %ld schedules\n", order_names[order], count);
    printf("worst wait: bank 0 %d cycles, bank 1 %d cycles\n", worst[0], worst[1]);
    printf("latest last line: %d cycles after its end event (limit %d)\n", worst_last, LAST_LINE_LIMIT);
    if (best_part >= 0) {
        const struct family_record *record = &shared.records[part_case[best_part]];
        struct family_case item = family_case(part_case[best_part]);
        struct result line;

        memset(&line, 0, sizeof line);
        line.worst_line_valid = record->line_valid;
        line.worst_line_cycle = record->line_cycle;
        line.worst_line_link = record->line_link;
        line.worst_line_bank = record->line_bank;
        line.worst_line_wait = record->line_wait;
        line.worst_line_last = record->line_last;
        line.worst_line_express = record->line_express;
        printf("longest wait in schedule ");
        print_case_json(stdout, &item);
        printf(": ");
        print_worst_line_json(stdout, &line);
        printf("\n");
    }
    printf("schedules that lose a line: %ld\n", lost_count);
    for (index = 0; index < lost_count && index < 5; index++) {
        struct family_case item = family_case(lost[index]);
        printf("  ");
        print_case_json(stdout, &item);
        printf(": ");
        print_loss_json(stdout, &shared.records[lost[index]].loss);
        printf("\n");
    }
    failed = (lost_count > 0) != expect_loss;
    printf("staging search %s\n", failed ? "failed" : "passed");
    for (bank = 0; bank < CONDITIONS; bank++) {
        long best = -1, tied = 0;
        for (index = 0; index < FAMILY_SIZE; index++) {
            int slack = shared.records[index].slack[bank];
            if (best < 0 || slack < shared.records[best].slack[bank]) {
                best = index;
                tied = 1;
            } else if (slack == shared.records[best].slack[bank]) {
                tied++;
            }
        }
        {
            struct family_case item = family_case(best);
            fprintf(stderr, "least %s slack %d cycles in %ld schedules, first ", condition_names[bank],
                    shared.records[best].slack[bank], tied);
            print_case_json(stderr, &item);
            fputc('\n', stderr);
        }
    }
    free(shared.records);
    free(lost);
    return failed ? 1 : 0;
}

/* random numbers, one stream per task so that a seed gives the same result on any thread count */

struct rng {
    uint64_t state;
};

static uint64_t rng_next(struct rng *rng)
{
    uint64_t value = (rng->state += 0x9E3779B97F4A7C15ULL);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ULL;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBULL;
    return value ^ (value >> 31);
}

static void rng_seed(struct rng *rng, uint64_t seed, uint64_t stream, uint64_t index)
{
    rng->state = seed * 0xD1B54A32D192ED03ULL ^ stream * 0xABC98388FB8FAC03ULL ^ index;
    rng_next(rng);
    rng_next(rng);
}

static int rng_below(struct rng *rng, int bound)
{
    return (int)(rng_next(rng) % (uint64_t)bound);
}

static int rng_range(struct rng *rng, int low, int high)
{
    return low + rng_below(rng, high - low + 1);
}

static double rng_unit(struct rng *rng)
{
    return (double)(rng_next(rng) >> 11) / 9007199254740992.0;
}

/* wide family: free, independent links within the link contract */

struct link_style {
    int gap_mode;
    double gap_chance;
    int phase;
    int realistic_cuts;
    double preempt_chance;
};

static int frame_length(struct rng *rng)
{
    int draw = rng_below(rng, 100);

    if (draw < 45)
        return rng_range(rng, 64, 100);
    if (draw < 70)
        return rng_range(rng, 101, 200);
    if (draw < 85)
        return rng_range(rng, 201, 500);
    return rng_range(rng, 501, 1518);
}

static int packet_gap(struct rng *rng)
{
    int draw = rng_below(rng, 100);

    if (draw < 55)
        return 0;
    if (draw < 80)
        return rng_range(rng, 1, 3);
    if (draw < 92)
        return rng_range(rng, 4, 20);
    return rng_range(rng, 21, 200);
}

static void fill_word_gaps(struct rng *rng, const struct link_style *style, struct packet *packet)
{
    int words = packet_words(packet), word;

    for (word = 0; word < words - 1; word++) {
        int gap = 0;
        switch (style->gap_mode) {
        case 1:
            gap = (word + style->phase) & 1;
            break;
        case 2:
            if (rng_unit(rng) < style->gap_chance)
                gap = rng_below(rng, 5) ? 1 : rng_range(rng, 2, 4);
            break;
        case 3:
            gap = rng_range(rng, 0, 6);
            break;
        default:
            break;
        }
        packet->word_gap[word] = (unsigned char)gap;
    }
}

static int add_packet(struct rng *rng, const struct link_style *style, struct link_schedule *link, int kind,
                      int payload, int final)
{
    struct packet *packet;

    if (link->count >= MAX_PACKETS)
        return 0;
    packet = &link->packets[link->count++];
    set_packet(packet, kind, payload, final);
    packet->gap_after = (short)packet_gap(rng);
    fill_word_gaps(rng, style, packet);
    return 1;
}

static int compare_int(const void *left, const void *right)
{
    return *(const int *)left - *(const int *)right;
}

/* a preemptable frame cut into fragments, with express frames between them */
static void add_preemptable(struct rng *rng, const struct link_style *style, struct link_schedule *link)
{
    int length = frame_length(rng), data = length - 4;
    int draw = rng_below(rng, 100);
    int cuts = draw < 30 ? 0 : draw < 75 ? 1 : draw < 90 ? 2 : 3;
    int sizes[4], points[3], index;

    if (style->realistic_cuts)
        while (cuts > 0 && data < 60 * (cuts + 1))
            cuts--;
    if (link->count + 1 + 3 * cuts > MAX_PACKETS)
        cuts = 0;
    if (link->count + 1 > MAX_PACKETS)
        return;
    if (style->realistic_cuts) {
        int spare = data - 60 * (cuts + 1);
        for (index = 0; index < cuts; index++)
            points[index] = rng_range(rng, 0, spare);
        qsort(points, (size_t)cuts, sizeof points[0], compare_int);
        for (index = 0; index <= cuts; index++) {
            int low = index ? points[index - 1] : 0, high = index < cuts ? points[index] : spare;
            sizes[index] = 60 + high - low;
        }
    } else {
        for (index = 0; index < cuts; index++)
            points[index] = rng_range(rng, 0, data);
        qsort(points, (size_t)cuts, sizeof points[0], compare_int);
        for (index = 0; index <= cuts; index++) {
            int low = index ? points[index - 1] : 0, high = index < cuts ? points[index] : data;
            sizes[index] = high - low;
        }
    }
    add_packet(rng, style, link, 'S', sizes[0] + 4, cuts == 0);
    for (index = 1; index <= cuts; index++) {
        int between = rng_below(rng, 100);
        int express = between < 15 ? 0 : between < 85 ? 1 : 2;
        while (express-- > 0 && link->count + 1 + 3 * (cuts - index) + 1 < MAX_PACKETS)
            add_packet(rng, style, link, 'E', frame_length(rng), 1);
        add_packet(rng, style, link, 'C', sizes[index] + 4, index == cuts);
    }
}

static int dense_length(struct rng *rng)
{
    return rng_below(rng, 5) ? rng_range(rng, 64, 100) : frame_length(rng);
}

static void generate_schedule(struct rng *rng, struct schedule *schedule)
{
    int mode = rng_below(rng, 4);
    int base = rng_range(rng, 0, 60);
    int link;

    memset(schedule, 0, sizeof *schedule);
    for (link = 0; link < LINKS; link++) {
        struct link_schedule *target = &schedule->link[link];
        struct link_style style;
        int frames = rng_range(rng, 1, 5), frame, gap_draw = rng_below(rng, 100);

        style.gap_mode = gap_draw < 45 ? 0 : gap_draw < 60 ? 1 : gap_draw < 90 ? 2 : 3;
        if (mode == 3 && gap_draw < 70)
            style.gap_mode = 0;
        style.gap_chance = (double)rng_range(rng, 1, 30) / 100.0;
        style.phase = rng_below(rng, 2);
        style.realistic_cuts = rng_below(rng, 2);
        style.preempt_chance = rng_unit(rng);
        if (mode == 0)
            target->offset = rng_range(rng, 0, 400);
        else if (mode == 1)
            target->offset = base + rng_range(rng, 0, 8);
        else
            target->offset = rng_range(rng, 0, mode == 3 ? 20 : 60);
        if (mode == 3)
            frames = rng_range(rng, 3, 8);
        for (frame = 0; frame < frames && target->count < MAX_PACKETS; frame++) {
            if (rng_unit(rng) < style.preempt_chance)
                add_preemptable(rng, &style, target);
            else
                add_packet(rng, &style, target, 'E', mode == 3 ? dense_length(rng) : frame_length(rng), 1);
            /* dense schedules keep every link busy: short frames at the shortest packet gap */
            if (mode == 3 && target->count > 0 && rng_below(rng, 10) < 7)
                target->packets[target->count - 1].gap_after = 0;
        }
        while (!link_valid(target) && target->count > 1) {
            target->count--;
            while (target->count > 0 && !link_valid(target))
                target->count--;
        }
        if (target->count == 0)
            add_packet(rng, &style, target, 'E', 64, 1);
    }
}

/* search */

struct search_options {
    uint64_t seed;
    enum order order;
    int threads;
    long random_count;
    int climbs;
    int steps;
    int expect_loss;
    int skip_condition[CONDITIONS];
};

struct scored {
    int score;
    long index;
    int slack[CONDITIONS];
};

static int scored_compare(const void *left_pointer, const void *right_pointer)
{
    const struct scored *left = left_pointer, *right = right_pointer;

    if (left->score != right->score)
        return left->score < right->score ? -1 : 1;
    return left->index < right->index ? -1 : left->index > right->index;
}

/* keeps the best few entries in score then index order */
struct keeper {
    int size, count;
    struct scored entries[64];
};

static void keeper_add(struct keeper *keeper, const struct scored *entry)
{
    int position;

    if (keeper->count == keeper->size && scored_compare(entry, &keeper->entries[keeper->count - 1]) >= 0)
        return;
    if (keeper->count < keeper->size)
        keeper->count++;
    position = keeper->count - 1;
    while (position > 0 && scored_compare(entry, &keeper->entries[position - 1]) < 0) {
        keeper->entries[position] = keeper->entries[position - 1];
        position--;
    }
    keeper->entries[position] = *entry;
}

#define LOSS_KEEP 64
#define HISTOGRAM 12

struct random_shared {
    const struct search_options *options;
    pthread_mutex_t lock;
    struct keeper best[CONDITIONS];
    long loss_index[CONDITIONS][LOSS_KEEP * MAX_THREADS];
    int loss_count[CONDITIONS];
    long loss_total[CONDITIONS];
    long histogram[CONDITIONS][HISTOGRAM];
    long invalid;
    long cycles;
};

struct random_state {
    struct thread_buffers buffers;
    struct keeper best[CONDITIONS];
    long loss_index[CONDITIONS][LOSS_KEEP];
    int loss_count[CONDITIONS];
    long loss_total[CONDITIONS];
    long histogram[CONDITIONS][HISTOGRAM];
    long invalid;
    long cycles;
};

static int loss_condition(int kind)
{
    return kind == LOSS_OVERRUN ? COND_OVERRUN : kind == LOSS_START ? COND_START : COND_LAST;
}

static void random_init(void *state_pointer, void *shared_pointer)
{
    struct random_state *state = state_pointer;
    int c;

    (void)shared_pointer;
    for (c = 0; c < CONDITIONS; c++)
        state->best[c].size = 64;
}

static void random_run(long index, void *state_pointer, void *shared_pointer)
{
    struct random_state *state = state_pointer;
    struct random_shared *shared = shared_pointer;
    struct rng rng;
    struct result *result = &state->buffers.result;
    int c, loss, seen[CONDITIONS] = {0, 0, 0};

    rng_seed(&rng, shared->options->seed, 1, (uint64_t)index);
    generate_schedule(&rng, &state->buffers.schedule);
    if (!simulate_schedule(&state->buffers.schedule, state->buffers.slots, shared->options->order, 40, result)) {
        state->invalid++;
        return;
    }
    for (c = 0; c < LINKS; c++)
        state->cycles += state->buffers.slots[c].length;
    for (loss = 0; loss < result->loss_count && loss < MAX_LOSSES; loss++)
        seen[loss_condition(result->losses[loss].kind)] = 1;
    for (c = 0; c < CONDITIONS; c++) {
        struct scored entry;
        int bucket = result->slack[c] == NO_SLACK ? HISTOGRAM - 1 : result->slack[c] + 1;

        if (bucket >= HISTOGRAM)
            bucket = HISTOGRAM - 1;
        if (bucket < 0)
            bucket = 0;
        state->histogram[c][bucket]++;
        if (seen[c]) {
            if (state->loss_count[c] < LOSS_KEEP)
                state->loss_index[c][state->loss_count[c]++] = index;
            state->loss_total[c]++;
        }
        entry.score = score_of(result, c);
        entry.index = index;
        memcpy(entry.slack, result->slack, sizeof entry.slack);
        keeper_add(&state->best[c], &entry);
    }
}

static void random_done(void *state_pointer, void *shared_pointer)
{
    struct random_state *state = state_pointer;
    struct random_shared *shared = shared_pointer;
    int c, index;

    pthread_mutex_lock(&shared->lock);
    for (c = 0; c < CONDITIONS; c++) {
        for (index = 0; index < state->best[c].count; index++)
            keeper_add(&shared->best[c], &state->best[c].entries[index]);
        for (index = 0; index < state->loss_count[c]; index++)
            shared->loss_index[c][shared->loss_count[c]++] = state->loss_index[c][index];
        shared->loss_total[c] += state->loss_total[c];
        for (index = 0; index < HISTOGRAM; index++)
            shared->histogram[c][index] += state->histogram[c][index];
    }
    shared->invalid += state->invalid;
    shared->cycles += state->cycles;
    pthread_mutex_unlock(&shared->lock);
}

/* local search */

static int mutate(struct rng *rng, struct schedule *schedule)
{
    int link = rng_below(rng, LINKS);
    struct link_schedule *target = &schedule->link[link];
    int operation = rng_below(rng, 14);
    struct packet *packet;
    int index, words, step;

    if (target->count == 0)
        return 0;
    index = rng_below(rng, target->count);
    packet = &target->packets[index];
    words = packet_words(packet);
    step = rng_below(rng, 2) ? 1 : -1;
    switch (operation) {
    case 0:
        target->offset += step * (rng_below(rng, 8) ? rng_range(rng, 1, 3) : rng_range(rng, 4, 40));
        break;
    case 1:
        packet->gap_after = (short)(packet->gap_after + step * (rng_below(rng, 4) ? 1 : rng_range(rng, 2, 10)));
        break;
    case 2:
        if (words < 2)
            return 0;
        {
            int word = rng_below(rng, words - 1);
            int value = packet->word_gap[word] + step;
            if (value < 0 || value > 20)
                return 0;
            packet->word_gap[word] = (unsigned char)value;
        }
        break;
    case 3:
        if (words < 2)
            return 0;
        {
            int first = rng_below(rng, words - 1), last = rng_range(rng, first, words - 2);
            int value = rng_below(rng, 3) ? rng_below(rng, 2) : 0, word;
            for (word = first; word <= last; word++)
                packet->word_gap[word] = (unsigned char)value;
        }
        break;
    case 4:
    case 5:
        if (!packet->final) {
            /* move a cut point: bytes pass between this fragment and the next of its frame */
            int next = index + 1, amount = step * rng_range(rng, 1, 4);
            while (next < target->count && target->packets[next].kind != 'C')
                next++;
            if (next >= target->count)
                return 0;
            packet->payload = (short)(packet->payload + amount);
            target->packets[next].payload = (short)(target->packets[next].payload - amount);
        } else {
            packet->payload = (short)(packet->payload + step * (rng_below(rng, 4) ? rng_range(rng, 1, 4) : 16));
        }
        break;
    case 6:
        if (packet->kind == 'E' && packet->final)
            packet->kind = 'S';
        else if (packet->kind == 'S' && packet->final)
            packet->kind = 'E';
        else
            return 0;
        break;
    case 7:
        if (target->count >= MAX_PACKETS)
            return 0;
        memmove(&target->packets[index + 1], &target->packets[index],
                sizeof(struct packet) * (size_t)(target->count - index));
        target->count++;
        set_packet(&target->packets[index + 1], 'E', rng_below(rng, 2) ? rng_range(rng, 64, 100) : frame_length(rng),
                   1);
        break;
    case 8:
        if (target->count < 2 || !(packet->final && packet->kind != 'C'))
            return 0;
        memmove(&target->packets[index], &target->packets[index + 1],
                sizeof(struct packet) * (size_t)(target->count - index - 1));
        target->count--;
        break;
    case 9:
        {
            int other = rng_below(rng, LINKS);
            struct link_schedule swap;
            if (other == link)
                return 0;
            swap = schedule->link[other];
            schedule->link[other] = *target;
            *target = swap;
        }
        break;
    case 10:
        {
            int other = rng_below(rng, LINKS);
            if (other == link)
                return 0;
            schedule->link[other] = *target;
            schedule->link[other].offset += rng_range(rng, -3, 3);
        }
        break;
    case 12:
    case 13:
        /* line up this packet's eop word with one of another link, a few cycles apart */
        {
            int other = rng_below(rng, LINKS), target_index, shift;
            if (other == link || schedule->link[other].count == 0)
                return 0;
            target_index = rng_below(rng, schedule->link[other].count);
            shift = packet_end_cycle(&schedule->link[other], target_index) + rng_range(rng, -4, 4) -
                    packet_end_cycle(target, index);
            target->offset += shift;
        }
        break;
    default:
        /* cut an unfragmented preemptable frame around an express frame */
        if (packet->kind != 'S' || !packet->final || target->count + 2 > MAX_PACKETS)
            return 0;
        {
            int data = packet->payload - 4, cut = rng_range(rng, 0, data);
            memmove(&target->packets[index + 3], &target->packets[index + 1],
                    sizeof(struct packet) * (size_t)(target->count - index - 1));
            target->count += 2;
            target->packets[index + 2] = *packet;
            target->packets[index + 2].kind = 'C';
            target->packets[index + 2].payload = (short)(data - cut + 4);
            packet->final = 0;
            packet->payload = (short)(cut + 4);
            packet->gap_after = 0;
            set_packet(&target->packets[index + 1], 'E', rng_range(rng, 64, 100), 1);
        }
        break;
    }
    return schedule_valid(schedule);
}


struct climb_record {
    int condition;
    int start_kind;
    long start_index;
    int score;
    int slack[CONDITIONS];
    struct schedule schedule;
    struct result result;
    int loss_found;
    long loss_step;
    struct schedule loss_schedule;
    struct result loss_result;
};

struct climb_shared {
    const struct search_options *options;
    struct climb_record *records;
    struct schedule *starts;
    int start_count;
};

struct climb_state {
    struct thread_buffers buffers;
    struct schedule current, candidate;
};

static void climb_run(long index, void *state_pointer, void *shared_pointer)
{
    struct climb_state *state = state_pointer;
    struct climb_shared *shared = shared_pointer;
    const struct search_options *options = shared->options;
    struct climb_record *record = &shared->records[index];
    struct rng rng;
    struct result *result = &state->buffers.result;
    int condition = record->condition, current_score, step;

    rng_seed(&rng, options->seed, 2, (uint64_t)index);
    state->current = shared->starts[index % shared->start_count];
    if (!simulate_schedule(&state->current, state->buffers.slots, options->order, 40, result))
        return;
    current_score = score_of(result, condition);
    record->score = current_score;
    record->schedule = state->current;
    record->result = *result;
    memcpy(record->slack, result->slack, sizeof record->slack);
    for (step = 0; step < options->steps; step++) {
        double threshold = 1500.0 * (1.0 - (double)step / options->steps);
        int moves = 1 + (rng_below(&rng, 4) == 0 ? rng_below(&rng, 3) : 0), move, score, valid = 0;

        state->candidate = state->current;
        for (move = 0; move < moves; move++) {
            int tries = 0;
            struct schedule backup = state->candidate;
            while (tries++ < 20 && !(valid = mutate(&rng, &state->candidate)))
                state->candidate = backup;
            if (!valid)
                break;
        }
        if (!valid)
            continue;
        if (!simulate_schedule(&state->candidate, state->buffers.slots, options->order, 40, result))
            continue;
        score = score_of(result, condition);
        if (result->loss_count && !record->loss_found) {
            record->loss_found = 1;
            record->loss_step = step;
            record->loss_schedule = state->candidate;
            record->loss_result = *result;
        }
        /* threshold accepting: a worse schedule is taken while the threshold allows, so that the climb can leave
           a plateau */
        if (score <= current_score || score - current_score < threshold * rng_unit(&rng) * rng_unit(&rng)) {
            state->current = state->candidate;
            current_score = score;
            if (score < record->score) {
                record->score = score;
                record->schedule = state->candidate;
                record->result = *result;
                memcpy(record->slack, result->slack, sizeof record->slack);
            }
        }
        if (step % 2000 == 1999 && current_score > record->score + 2000) {
            state->current = record->schedule;
            current_score = record->score;
        }
    }
}

static int compare_long(const void *left, const void *right)
{
    long a = *(const long *)left, b = *(const long *)right;
    return a < b ? -1 : a > b;
}

static double seconds_now(void)
{
    struct timespec now;
    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + now.tv_nsec * 1e-9;
}

static int search(const struct search_options *options, const char *output_name)
{
    struct random_shared random_shared;
    struct climb_shared climb_shared;
    struct keeper family_best[CONDITIONS];
    struct family_record *family;
    struct work work;
    struct thread_buffers *buffers = calloc(1, sizeof *buffers);
    FILE *out;
    double start = seconds_now(), random_time, climb_time;
    int c, index, total_climbs, losses = 0, failed;
    long lost = 0;

    if (!buffers)
        return 2;

    /* random search */
    memset(&random_shared, 0, sizeof random_shared);
    random_shared.options = options;
    pthread_mutex_init(&random_shared.lock, NULL);
    for (c = 0; c < CONDITIONS; c++)
        random_shared.best[c].size = 64;
    memset(&work, 0, sizeof work);
    work.total = options->random_count;
    work.chunk = 256;
    work.run = random_run;
    work.shared = &random_shared;
    work.state_size = sizeof(struct random_state);
    work.state_init = random_init;
    work.state_done = random_done;
    work_run(&work, options->threads);
    random_time = seconds_now() - start;

    /* sort kept loss indices so that the report does not depend on thread timing */
    for (c = 0; c < CONDITIONS; c++) {
        qsort(random_shared.loss_index[c], (size_t)random_shared.loss_count[c], sizeof(long), compare_long);
        if (random_shared.loss_count[c] > LOSS_KEEP)
            random_shared.loss_count[c] = LOSS_KEEP;
    }

    fprintf(stderr, "random search: %ld schedules in %.1f s\n", options->random_count, random_time);

    /* the lock-step family, kept as starting points for the local search */
    family = family_records(options->order, options->threads);
    if (!family)
        return 2;
    for (c = 0; c < CONDITIONS; c++) {
        long item;
        family_best[c].size = 64;
        family_best[c].count = 0;
        for (item = 0; item < FAMILY_SIZE; item++) {
            struct scored entry;
            entry.score = family[item].score[c];
            entry.index = item;
            memcpy(entry.slack, family[item].slack, sizeof entry.slack);
            keeper_add(&family_best[c], &entry);
        }
    }
    free(family);

    /* local search from the best random schedules of each condition and from lock-step schedules */
    total_climbs = options->climbs;
    memset(&climb_shared, 0, sizeof climb_shared);
    climb_shared.options = options;
    climb_shared.records = calloc((size_t)total_climbs, sizeof *climb_shared.records);
    climb_shared.starts = calloc((size_t)total_climbs, sizeof *climb_shared.starts);
    if (!climb_shared.records || !climb_shared.starts)
        return 2;
    climb_shared.start_count = total_climbs;
    for (index = 0; index < total_climbs; index++) {
        struct climb_record *record = &climb_shared.records[index];
        int condition = index % CONDITIONS, rank = index / CONDITIONS;

        while (options->skip_condition[condition])
            condition = (condition + 1) % CONDITIONS;
        record->condition = condition;
        if (rank % 4 == 3 && family_best[condition].count &&
            family_best[condition].entries[0].slack[condition] != NO_SLACK) {
            /* the lock-step family's tightest schedules for this condition */
            const struct keeper *keeper = &family_best[condition];
            struct family_case item = family_case(keeper->entries[(rank / 4) % keeper->count].index);
            record->start_kind = 1;
            record->start_index = keeper->entries[(rank / 4) % keeper->count].index;
            family_schedule(&item, &climb_shared.starts[index]);
        } else {
            const struct keeper *keeper = &random_shared.best[condition];
            int pick = (rank - rank / 4) % (keeper->count ? keeper->count : 1);
            struct rng rng;
            long source = keeper->count ? keeper->entries[pick].index : 0;
            rng_seed(&rng, options->seed, 1, (uint64_t)source);
            generate_schedule(&rng, &climb_shared.starts[index]);
            record->start_index = source;
        }
    }
    memset(&work, 0, sizeof work);
    work.total = total_climbs;
    work.chunk = 1;
    work.run = climb_run;
    work.shared = &climb_shared;
    work.state_size = sizeof(struct climb_state);
    work_run(&work, options->threads);
    climb_time = seconds_now() - start - random_time;
    fprintf(stderr, "local search: %d climbs of %d steps in %.1f s\n", total_climbs, options->steps, climb_time);

    out = fopen(output_name, "w");
    if (!out)
        return 2;
    fprintf(out, "{\"order\": \"%s\", \"seed\": %llu, \"threads\": %d, \"random\": %ld, \"climbs\": %d, "
                 "\"steps\": %d,\n \"random_seconds\": %.1f, \"climb_seconds\": %.1f, \"simulated_cycles\": %ld, "
                 "\"invalid\": %ld,\n",
            order_names[options->order], (unsigned long long)options->seed, options->threads, options->random_count,
            options->climbs, options->steps, random_time, climb_time, random_shared.cycles, random_shared.invalid);
    fputs(" \"random_slack_histogram\": {", out);
    for (c = 0; c < CONDITIONS; c++) {
        fprintf(out, "%s\"%s\": [", c ? ", " : "", condition_names[c]);
        for (index = 0; index < HISTOGRAM; index++)
            fprintf(out, "%s%ld", index ? ", " : "", random_shared.histogram[c][index]);
        fputc(']', out);
    }
    fputs("},\n \"random_losses\": {", out);
    for (c = 0; c < CONDITIONS; c++)
        fprintf(out, "%s\"%s\": %ld", c ? ", " : "", condition_names[c], random_shared.loss_total[c]);
    fputs("},\n \"random_best\": [\n", out);
    for (c = 0; c < CONDITIONS; c++) {
        const struct keeper *keeper = &random_shared.best[c];
        for (index = 0; index < keeper->count && index < 3; index++) {
            struct rng rng;
            rng_seed(&rng, options->seed, 1, (uint64_t)keeper->entries[index].index);
            generate_schedule(&rng, &buffers->schedule);
            simulate_schedule(&buffers->schedule, buffers->slots, options->order, 40, &buffers->result);
            fprintf(out, "%s  {\"condition\": \"%s\", \"index\": %ld, \"result\": ", c || index ? ",\n" : "",
                    condition_names[c], keeper->entries[index].index);
            print_result_json(out, &buffers->result);
            fputs(",\n   \"schedule\": ", out);
            print_schedule_json(out, &buffers->schedule);
            fputc('}', out);
        }
    }
    fputs("],\n \"random_loss_schedules\": [\n", out);
    for (c = 0; c < CONDITIONS; c++)
        for (index = 0; index < random_shared.loss_count[c] && index < 4; index++) {
            struct rng rng;
            rng_seed(&rng, options->seed, 1, (uint64_t)random_shared.loss_index[c][index]);
            generate_schedule(&rng, &buffers->schedule);
            simulate_schedule(&buffers->schedule, buffers->slots, options->order, 40, &buffers->result);
            fprintf(out, "%s  {\"condition\": \"%s\", \"index\": %ld, \"result\": ", losses++ ? ",\n" : "",
                    condition_names[c], random_shared.loss_index[c][index]);
            print_result_json(out, &buffers->result);
            fputs(",\n   \"schedule\": ", out);
            print_schedule_json(out, &buffers->schedule);
            fputc('}', out);
        }
    fputs("],\n \"climbs_best\": [\n", out);
    for (index = 0; index < total_climbs; index++) {
        const struct climb_record *record = &climb_shared.records[index];
        fprintf(out, "%s  {\"climb\": %d, \"condition\": \"%s\", \"start\": \"%s\", \"start_index\": %ld, "
                     "\"score\": %d, \"loss_step\": %ld, \"result\": ",
                index ? ",\n" : "", index, condition_names[record->condition],
                record->start_kind ? "lock-step" : "random", record->start_index, record->score,
                record->loss_found ? record->loss_step : -1L);
        print_result_json(out, &record->result);
        fputs(",\n   \"schedule\": ", out);
        print_schedule_json(out, &record->schedule);
        fputc('}', out);
    }
    fputs("],\n \"climb_losses\": [\n", out);
    losses = 0;
    for (index = 0; index < total_climbs; index++) {
        const struct climb_record *record = &climb_shared.records[index];
        if (!record->loss_found)
            continue;
        fprintf(out, "%s  {\"climb\": %d, \"condition\": \"%s\", \"step\": %ld, \"result\": ", losses++ ? ",\n" : "",
                index, condition_names[record->condition], record->loss_step);
        print_result_json(out, &record->loss_result);
        fputs(",\n   \"schedule\": ", out);
        print_schedule_json(out, &record->loss_schedule);
        fputc('}', out);
    }
    fputs("]}\n", out);
    fclose(out);

    /* summary */
    printf("grant order %s, seed %llu, %d threads\n", order_names[options->order],
           (unsigned long long)options->seed, options->threads);
    printf("random search: %ld schedules, %ld simulated link cycles, %.1f s\n", options->random_count,
           random_shared.cycles, random_time);
    for (c = 0; c < CONDITIONS; c++) {
        const struct keeper *keeper = &random_shared.best[c];
        printf("  %-9s best slack %d, schedules that lose a line %ld\n", condition_names[c],
               keeper->count ? keeper->entries[0].slack[c] : NO_SLACK, random_shared.loss_total[c]);
    }
    printf("local search: %d climbs of %d steps, %.1f s\n", total_climbs, options->steps, climb_time);
    for (c = 0; c < CONDITIONS; c++) {
        int best = -1, found = 0;
        for (index = 0; index < total_climbs; index++) {
            const struct climb_record *record = &climb_shared.records[index];
            if (record->loss_found)
                found++;
            if (record->condition == c && (best < 0 || record->score < climb_shared.records[best].score))
                best = index;
        }
        if (best >= 0)
            printf("  %-9s best slack %d (climb %d)\n", condition_names[c], climb_shared.records[best].slack[c],
                   best);
        if (c == CONDITIONS - 1) {
            printf("  climbs that met a loss: %d\n", found);
            lost = found + random_shared.loss_total[0] + random_shared.loss_total[1] + random_shared.loss_total[2];
        }
    }
    failed = (lost > 0) != options->expect_loss;
    printf("staging search %s\n", failed ? "failed" : "passed");
    free(climb_shared.records);
    free(climb_shared.starts);
    free(buffers);
    pthread_mutex_destroy(&random_shared.lock);
    return failed ? 1 : 0;
}

/* random schedules with their results, one JSON line each, for comparison with the staging model */
static int dump(uint64_t seed, enum order order, long count)
{
    struct thread_buffers *buffers = calloc(1, sizeof *buffers);
    long index;
    int move;

    if (!buffers)
        return 2;
    for (index = 0; index < count; index++) {
        struct rng rng;

        rng_seed(&rng, seed, 4, (uint64_t)index);
        if (index % 4 == 0) {
            struct family_case item = family_case(rng_below(&rng, FAMILY_SIZE));
            family_schedule(&item, &buffers->schedule);
        } else {
            generate_schedule(&rng, &buffers->schedule);
        }
        if (index % 4 == 1)
            for (move = 0; move < 40; move++) {
                struct schedule backup = buffers->schedule;
                if (!mutate(&rng, &buffers->schedule))
                    buffers->schedule = backup;
            }
        simulate_schedule(&buffers->schedule, buffers->slots, order, 40, &buffers->result);
        if (buffers->result.error) {
            fprintf(stderr, "staging search: dump %ld: %s\n", index, error_names[buffers->result.error]);
            return 2;
        }
        printf("{\"index\": %ld, \"order\": \"%s\", \"extra\": 40, \"schedule\": ", index, order_names[order]);
        print_schedule_json(stdout, &buffers->schedule);
        printf(", \"result\": ");
        print_result_json(stdout, &buffers->result);
        printf("}\n");
    }
    free(buffers);
    return 0;
}

static void usage(void)
{
    fprintf(stderr,
            "usage: staging_search [--order waiting|last-first|round-robin|age|waiting-age] [--threads N] [--seed S] MODE\n"
            "  --family [--expect-loss] [--parts N]   lock-step family, printed as the staging model prints it\n"
            "  --dump COUNT                            random schedules and results as JSON lines\n"
            "  --search [--random N] [--climbs N] [--steps N] [--skip CONDITION] [--output FILE]\n");
}

int main(int argc, char **argv)
{
    struct search_options options;
    enum order order = ORDER_WAITING;
    const char *mode = NULL, *output = "staging_search.json";
    int expect_loss = 0, parts = 2, argument, c;
    long dump_count = 0;

    memset(&options, 0, sizeof options);
    options.seed = 1;
    options.threads = 4;
    options.random_count = 1000000;
    options.climbs = 96;
    options.steps = 20000;
    for (argument = 1; argument < argc; argument++) {
        const char *name = argv[argument];
        const char *value = argument + 1 < argc ? argv[argument + 1] : NULL;

        if (!strcmp(name, "--family") || !strcmp(name, "--search")) {
            mode = name + 2;
        } else if (!strcmp(name, "--expect-loss")) {
            expect_loss = 1;
        } else if (value && !strcmp(name, "--dump")) {
            mode = "dump";
            dump_count = atol(value);
            argument++;
        } else if (value && !strcmp(name, "--order")) {
            for (c = 0; c < ORDERS && strcmp(value, order_names[c]); c++)
                ;
            if (c == ORDERS) {
                usage();
                return 2;
            }
            order = (enum order)c;
            argument++;
        } else if (value && !strcmp(name, "--threads")) {
            options.threads = atoi(value);
            argument++;
        } else if (value && !strcmp(name, "--parts")) {
            parts = atoi(value);
            argument++;
        } else if (value && !strcmp(name, "--seed")) {
            options.seed = strtoull(value, NULL, 10);
            argument++;
        } else if (value && !strcmp(name, "--random")) {
            options.random_count = atol(value);
            argument++;
        } else if (value && !strcmp(name, "--climbs")) {
            options.climbs = atoi(value);
            argument++;
        } else if (value && !strcmp(name, "--steps")) {
            options.steps = atoi(value);
            argument++;
        } else if (value && !strcmp(name, "--output")) {
            output = value;
            argument++;
        } else if (value && !strcmp(name, "--skip")) {
            for (c = 0; c < CONDITIONS && strcmp(value, condition_names[c]); c++)
                ;
            if (c == CONDITIONS) {
                usage();
                return 2;
            }
            options.skip_condition[c] = 1;
            argument++;
        } else {
            usage();
            return 2;
        }
    }
    if (!mode || options.threads < 1 || options.threads > MAX_THREADS) {
        usage();
        return 2;
    }
    options.order = order;
    options.expect_loss = expect_loss;
    if (!strcmp(mode, "family"))
        return family_sweep(order, expect_loss, parts, options.threads);
    if (!strcmp(mode, "dump"))
        return dump(options.seed, order, dump_count);
    if (options.skip_condition[0] && options.skip_condition[1] && options.skip_condition[2]) {
        usage();
        return 2;
    }
    return search(&options, output);
}
