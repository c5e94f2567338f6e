// Hand-worked cases for the scheduler and credit proxy model
#include <cstdio>
#include <string>

#include "ilish_model.h"

namespace {

int passed = 0;
int failed = 0;

void check(const std::string& name, long got, long expected) {
  if (got == expected) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s: got %ld, expected %ld\n", name.c_str(), got, expected);
  }
}

void check_grant(const std::string& name, const ilish::Decision& decision, int client,
                 int words) {
  check(name + " grant", decision.grant, 1);
  check(name + " client", decision.client, client);
  check(name + " words", decision.words, words);
  check(name + " rows", decision.rows, (words + 3) / 4);
}

void check_none(const std::string& name, const ilish::Decision& decision) {
  check(name + " no grant", decision.grant, 0);
}

// every client enabled, line up, space for a cell, credit full
ilish::DecisionInputs open_inputs(ilish::SchedulerModel& scheduler, unsigned avail, int words,
                                  int weight) {
  ilish::DecisionInputs in;
  in.line_up = true;
  in.space_ok = true;
  for (int i = 0; i < ilish::kClients; i++) {
    in.avail[i] = (avail >> i) & 1;
    in.enable[i] = true;
    in.words[i] = static_cast<uint8_t>(words);
    in.weight[i] = static_cast<uint8_t>(weight);
    in.freed[i] = static_cast<uint16_t>(scheduler.sent(i));
  }
  return in;
}

// Eight weight-1 clients with full cells. Quantum 16 words is half a cell, so
// one round grants clients 1 to 7 and 0 (each goes to -16), the next round
// grants nothing (each goes back to 0), and the third starts again with
// client 1.
void weight_one_full_cells() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 0xff, 32, 1);
  for (int k = 0; k < 8; k++) {
    const int client = (k + 1) % 8;
    const std::string name = "weight 1 round 1 decision " + std::to_string(k);
    const ilish::Decision decision = scheduler.decide(in);
    check_grant(name, decision, client, 32);
    check(name + " rows after", decision.rows_after, 8);
    check(name + " deficit", scheduler.deficit(client), -16);
    in.freed[client] = static_cast<uint16_t>(scheduler.sent(client));
  }
  for (int k = 0; k < 8; k++) {
    const int client = (k + 1) % 8;
    const std::string name = "weight 1 round 2 decision " + std::to_string(k);
    const ilish::Decision decision = scheduler.decide(in);
    check_none(name, decision);
    check(name + " cur", decision.cur, client);
    check(name + " deficit", scheduler.deficit(client), 0);
  }
  const ilish::Decision decision = scheduler.decide(in);
  check_grant("weight 1 round 3", decision, 1, 32);
  check("weight 1 round 3 rows after", decision.rows_after, 16);
}

// One client alone with weight 1 and full cells gets a cell every other
// decision, finding itself as cur + 8.
void single_client_alternates() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 1u << 3, 32, 1);
  const int expected[6] = {1, 0, 1, 0, 1, 0};
  const int deficit[6] = {-16, 0, -16, 0, -16, 0};
  for (int k = 0; k < 6; k++) {
    const std::string name = "alone decision " + std::to_string(k);
    in.freed[3] = static_cast<uint16_t>(scheduler.sent(3));
    const ilish::Decision decision = scheduler.decide(in);
    check(name + " grant", decision.grant, expected[k]);
    check(name + " cur", decision.cur, 3);
    check(name + " deficit", scheduler.deficit(3), deficit[k]);
  }
}

// Client 0 sends 7-word frames and client 1 full 32-word cells, both weight
// 1. The deficit follows words, so each gets 16 words a turn on average
// although both take 2 rows a turn. Traced by hand from reset, with each
// entry the granted client (or -1) and the deficit of cur afterwards.
void short_and_long_cells() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 0x03, 32, 1);
  in.words[0] = 7;
  const int client[17] = {1, 0, 0, 0, -1, 0, 0, 1, 0, 0, -1, 0, 0, 0, 1, 0, 0};
  const int cur[17] = {1, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0};
  const int deficit[17] = {-16, 9, 2, -5, 0, 4, -3, -16, 6, -1, 0, 8, 1, -6, -16, 3, -4};
  int words[2] = {0, 0};
  for (int k = 0; k < 17; k++) {
    const std::string name = "short and long decision " + std::to_string(k + 1);
    const ilish::Decision decision = scheduler.decide(in);
    if (client[k] < 0) {
      check_none(name, decision);
    } else {
      check_grant(name, decision, client[k], client[k] ? 32 : 7);
      words[client[k]] += decision.words;
    }
    check(name + " cur", decision.cur, cur[k]);
    check(name + " deficit", scheduler.deficit(cur[k]), deficit[k]);
    in.freed[0] = static_cast<uint16_t>(scheduler.sent(0));
    in.freed[1] = static_cast<uint16_t>(scheduler.sent(1));
  }

  // five turns each: 80 words less the deficit left
  check("short and long words of 0", words[0], 84);
  check("short and long words of 1", words[1], 96);
  check("short and long rows of 0", scheduler.sent(0), 24);
  check("short and long rows of 1", scheduler.sent(1), 24);
}

// Client 1 (weight 3, 5-word cells) empties its queue with deficit 38 left.
// Its deficit goes to 0, so its next turn starts from 0 + 48, not 38 + 48.
void queue_empties() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 0x03, 5, 1);
  in.weight[1] = 3;
  in.weight[0] = 2;
  in.words[0] = 32;

  // cur 0 starts at deficit 0, so the search finds client 1
  ilish::Decision decision = scheduler.decide(in);
  check_grant("empties 1", decision, 1, 5);
  check("empties 1 deficit", scheduler.deficit(1), 43);
  check("empties 1 rows after", decision.rows_after, 2);
  decision = scheduler.decide(in);
  check_grant("empties 2", decision, 1, 5);
  check("empties 2 deficit", scheduler.deficit(1), 38);
  check("empties 2 rows after", decision.rows_after, 4);

  // queue of client 1 empties
  in.avail[1] = false;
  decision = scheduler.decide(in);
  check_grant("empties 3", decision, 0, 32);
  check("empties 3 cleared deficit", scheduler.deficit(1), 0);
  check("empties 3 deficit of 0", scheduler.deficit(0), 0);

  // client 1 back: 0 + 48 - 5
  in.avail[1] = true;
  decision = scheduler.decide(in);
  check_grant("empties 4", decision, 1, 5);
  check("empties 4 deficit", scheduler.deficit(1), 43);
  check("empties 4 rows after", decision.rows_after, 6);
}

// Client 2 (weight 4, full cells) is blocked by credit with deficit 32. It
// keeps the 32 while others are served, but its next turn starts from its
// quantum of 64, not from 32 + 64.
void blocked_by_credit() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, (1u << 2) | (1u << 5), 32, 1);
  in.weight[2] = 4;
  in.words[5] = 4;

  ilish::Decision decision = scheduler.decide(in);
  check_grant("blocked 1", decision, 2, 32);
  check("blocked 1 deficit", scheduler.deficit(2), 32);
  check("blocked 1 sent", scheduler.sent(2), 8);

  // sent 8, freed 527: 505 rows outstanding, credit 7
  in.freed[2] = 527;
  decision = scheduler.decide(in);
  check_grant("blocked 2", decision, 5, 4);
  check("blocked 2 kept deficit", scheduler.deficit(2), 32);
  check("blocked 2 deficit of 5", scheduler.deficit(5), 12);

  // client 5 uses its quantum of 16 words one 4-word cell at a time
  in.freed[2] = 8;
  for (int k = 0; k < 3; k++) {
    decision = scheduler.decide(in);
    check_grant("blocked 3 client 5 decision " + std::to_string(k), decision, 5, 4);
  }
  check("blocked 3 deficit of 5", scheduler.deficit(5), 0);

  decision = scheduler.decide(in);
  check_grant("blocked 4", decision, 2, 32);
  check("blocked 4 deficit", scheduler.deficit(2), 32);
}

// Client 1 (weight 2, quantum 32, 7-word cells) gets one cell a turn before
// credit stops it, and client 4 (weight 1, 4-word cells) is served meanwhile.
// Credit is given directly: 2 rows let client 1 send, 1 row stops it. Each
// turn of client 1 starts from 0 + 32 and leaves 25, where adding the carried
// 25 would give 57, 82, 107 and so on up to the 16-bit limit.
//   1: cur 0 empty, search finds 1 (32 - 7 = 25)
//   2: 1 has no credit, search finds 4 (16 - 4 = 12)
//   3 to 5: 4 from 12 to 8, 4, 0
//   6: credit back, search finds 1 (min(25, 0) + 32 - 7 = 25)
// and decisions 2 to 6 repeat with the same deficits.
void carry_capped() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, (1u << 1) | (1u << 4), 4, 1);
  in.weight[1] = 2;
  in.words[1] = 7;
  in.credit_given = true;
  in.credit.fill(512);

  ilish::Decision decision = scheduler.decide(in);
  check_grant("carry 1", decision, 1, 7);
  check("carry 1 deficit", scheduler.deficit(1), 25);

  int words_of_1 = 0;
  int words_of_4 = 0;
  for (int round = 0; round < 4; round++) {
    const std::string name = "carry round " + std::to_string(round);
    in.credit[1] = 1;
    decision = scheduler.decide(in);
    check_grant(name + " client 4 first", decision, 4, 4);
    check(name + " kept deficit of 1", scheduler.deficit(1), 25);
    check(name + " deficit of 4", scheduler.deficit(4), 12);
    words_of_4 += decision.words;
    for (int k = 0; k < 3; k++) {
      decision = scheduler.decide(in);
      check_grant(name + " client 4 decision " + std::to_string(k), decision, 4, 4);
      words_of_4 += decision.words;
    }
    check(name + " deficit of 4 spent", scheduler.deficit(4), 0);

    in.credit[1] = 2;
    decision = scheduler.decide(in);
    check_grant(name + " client 1", decision, 1, 7);
    check(name + " cur", decision.cur, 1);
    check(name + " deficit of 1 from its quantum", scheduler.deficit(1), 25);
    words_of_1 += decision.words;
  }
  check("carry words of 1", words_of_1, 28);
  check("carry words of 4", words_of_4, 64);
}

// Credit and sent count rows, ceil(words / 4), and the deficit counts words.
// Client 0 (weight 8, quantum 128) alone, with credit given.
void rows_from_words() {
  check("rows of 1 word", ilish::cell_rows(1), 1);
  check("rows of 4 words", ilish::cell_rows(4), 1);
  check("rows of 5 words", ilish::cell_rows(5), 2);
  check("rows of 28 words", ilish::cell_rows(28), 7);
  check("rows of 29 words", ilish::cell_rows(29), 8);
  check("rows of 32 words", ilish::cell_rows(32), 8);

  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 1u << 0, 28, 8);
  in.credit_given = true;
  in.credit.fill(7);

  ilish::Decision decision = scheduler.decide(in);
  check_grant("28 words in credit 7", decision, 0, 28);
  check("28 words rows after", decision.rows_after, 7);
  check("28 words deficit", scheduler.deficit(0), 100);

  in.words[0] = 29;
  check_none("29 words in credit 7", scheduler.decide(in));
  check("29 words kept deficit", scheduler.deficit(0), 100);

  in.credit[0] = 8;
  decision = scheduler.decide(in);
  check_grant("29 words in credit 8", decision, 0, 29);
  check("29 words rows after", decision.rows_after, 15);
  check("29 words deficit", scheduler.deficit(0), 71);

  in.words[0] = 1;
  decision = scheduler.decide(in);
  check_grant("1 word", decision, 0, 1);
  check("1 word rows after", decision.rows_after, 16);
  check("1 word deficit", scheduler.deficit(0), 70);

  // words are 6 bits: 33 + 64 is taken as 33, 9 rows, which credit 8 refuses
  in.words[0] = 33 + 64;
  check_none("97 taken as 33 words in credit 8", scheduler.decide(in));
  in.credit[0] = 9;
  decision = scheduler.decide(in);
  check_grant("97 taken as 33 words in credit 9", decision, 0, 33);
  check("33 words deficit", scheduler.deficit(0), 37);
}

// sent and freed are 10-bit counters compared modulo 1,024
void counter_wrap() {
  check("credit full", ilish::remote_credit(1000, 1000), 512);
  check("credit 7 outstanding across wrap", ilish::remote_credit(3, 1020), 505);
  check("credit at 512 outstanding", ilish::remote_credit(0, 512), 0);
  check("credit at 511 outstanding", ilish::remote_credit(0, 513), 1);
  check("credit with freed ahead", ilish::remote_credit(4, 5), 0);

  ilish::SchedulerModel scheduler;
  scheduler.rebase(4, 1020);
  check("rebase", scheduler.sent(4), 1020);
  scheduler.rebase(4, 1020 + 1024);
  check("rebase is 10 bits", scheduler.sent(4), 1020);
  ilish::DecisionInputs in = open_inputs(scheduler, 1u << 4, 32, 1);
  ilish::Decision decision = scheduler.decide(in);
  check_grant("wrap 1", decision, 4, 32);
  check("wrap 1 rows after", decision.rows_after, 4);
  check("wrap 1 sent", scheduler.sent(4), 4);

  // deficit -16 makes the next decision lost, then credit decides
  in.freed[4] = 4;
  decision = scheduler.decide(in);
  check_none("wrap 2 lost", decision);
  in.freed[4] = 5;
  decision = scheduler.decide(in);
  check_none("wrap 3 freed ahead of sent", decision);
  check("wrap 3 deficit untouched", scheduler.deficit(4), 0);
  in.freed[4] = 523;
  decision = scheduler.decide(in);
  check_none("wrap 4 credit 7", decision);
  in.freed[4] = 524;
  decision = scheduler.decide(in);
  check_grant("wrap 5 credit 8", decision, 4, 32);
  check("wrap 5 rows after", decision.rows_after, 12);
}

// Client 6 (weight 255, quantum 4,080, 1-word cells) is granted once a turn
// and then blocked by credit. Every turn starts from 4,080 and leaves 4,079,
// so the deficit never climbs towards the 16-bit limit.
void deficit_capped_by_turn() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, (1u << 6) | (1u << 7), 4, 1);
  in.weight[6] = 255;
  in.words[6] = 1;
  int sent6 = 0;
  for (int turn = 1; turn <= 10; turn++) {
    const std::string name = "capped turn " + std::to_string(turn);
    in.freed[6] = static_cast<uint16_t>(sent6);
    ilish::Decision decision = scheduler.decide(in);
    check_grant(name, decision, 6, 1);
    sent6++;
    check(name + " deficit", scheduler.deficit(6), 4079);

    // freed one ahead of sent blocks client 6, client 7 spends 16 words
    in.freed[6] = static_cast<uint16_t>(sent6 + 1);
    for (int k = 0; k < 4; k++) {
      in.freed[7] = static_cast<uint16_t>(scheduler.sent(7));
      decision = scheduler.decide(in);
      check_grant(name + " client 7 decision " + std::to_string(k), decision, 7, 4);
    }
    check(name + " deficit of 7", scheduler.deficit(7), 0);
  }

  // a deficit at the limit, set by hand, is dropped by the next turn
  ilish::SchedulerModel other;
  ilish::DecisionInputs one = open_inputs(other, 1u << 1, 32, 255);
  other.set_deficit(1, 32767);
  other.set_cur(0);
  const ilish::Decision decision = other.decide(one);
  check_grant("limit dropped", decision, 1, 32);
  check("limit dropped deficit", other.deficit(1), 4048);
  check("saturate16 low", ilish::saturate16(-40000), -32768);
  check("saturate16 high", ilish::saturate16(40000), 32767);
}

// line_up, space_ok and enable gate a client without touching its deficit
void gating() {
  ilish::SchedulerModel scheduler;
  ilish::DecisionInputs in = open_inputs(scheduler, 1u << 2, 6, 2);
  ilish::Decision decision = scheduler.decide(in);
  check_grant("gating start", decision, 2, 6);
  check("gating start deficit", scheduler.deficit(2), 26);

  in.line_up = false;
  check_none("line down", scheduler.decide(in));
  in.line_up = true;
  in.space_ok = false;
  check_none("no space", scheduler.decide(in));
  in.space_ok = true;
  in.enable[2] = false;
  check_none("not enabled", scheduler.decide(in));
  check("gating kept deficit", scheduler.deficit(2), 26);
  check("gating kept cur", scheduler.cur(), 2);

  in.enable[2] = true;
  in.freed[2] = static_cast<uint16_t>(scheduler.sent(2));
  decision = scheduler.decide(in);
  check_grant("gating resumes", decision, 2, 6);
  check("gating resumes deficit", scheduler.deficit(2), 20);
  check("gating resumes rows after", decision.rows_after, 4);

  // weight 0 acts as 1
  ilish::SchedulerModel zero;
  ilish::DecisionInputs z = open_inputs(zero, 1u << 5, 9, 0);
  check_grant("weight 0", zero.decide(z), 5, 9);
  check("weight 0 deficit", zero.deficit(5), 7);

  // credit given directly instead of from freed, 17 words being 5 rows
  ilish::SchedulerModel given;
  ilish::DecisionInputs g = open_inputs(given, 1u << 0 | 1u << 1, 17, 1);
  g.credit_given = true;
  g.credit.fill(4);
  check_none("given credit 4 for 17 words", given.decide(g));
  g.credit[0] = 5;
  check_grant("given credit 5 for 17 words", given.decide(g), 0, 17);
}

ilish::ProxyInputs proxy_inputs(int quota_free) {
  ilish::ProxyInputs in;
  in.link_active = true;
  in.line_up = true;
  in.quota_free = quota_free;
  in.login_credit = 6;
  return in;
}

// A grant also needs held + unsent + 1 <= (9 - life) + fit
ilish::ProxyInputs frame_inputs(int unsent, int fit) {
  ilish::ProxyInputs in = proxy_inputs(336);
  in.unsent_frames = unsent;
  in.remote_fit = fit;
  return in;
}

// proxy initialized at login credit 6 with the given held, quota and room ample
void proxy_at(ilish::ProxyModel& proxy, int held) {
  ilish::ProxyInputs in = frame_inputs(0, 3);
  in.link_init_done = true;
  proxy.decide(in);
  in.link_init_done = false;
  in.sof = true;
  in.line_up = false;
  for (int k = held; k < 6; k++) proxy.decide(in);
}

void proxy_frame_cases() {
  // at held 5 with quota and an empty far egress, one frame not sent in full
  // is the only thing that stops the grant: 5 + 1 + 1 > 3 + 3
  ilish::ProxyModel edge;
  proxy_at(edge, 5);
  check("frame rule held", edge.held(), 5);
  ilish::ProxyResult result = edge.decide(frame_inputs(1, 3));
  check("held 5, 1 unsent, fit 3: no grant", result.grant, 0);
  result = edge.decide(frame_inputs(0, 3));
  check("held 5, 0 unsent, fit 3: grant", result.grant, 1);
  check("held 5, 0 unsent, fit 3: held 6", result.held, 6);

  // the far egress holds one frame less: held 4 is the most
  ilish::ProxyModel fit_two;
  proxy_at(fit_two, 5);
  check("held 5, fit 2: no grant", fit_two.decide(frame_inputs(0, 2)).grant, 0);
  proxy_at(fit_two, 4);
  check("held 4, fit 2: grant", fit_two.decide(frame_inputs(0, 2)).grant, 1);

  // a full far egress: the queue keeps growing to three frames, so 102 of
  // the 336 pages are in use and a Link Reset finds 234 free
  ilish::ProxyModel full_egress;
  proxy_at(full_egress, 0);
  check("held 0, 2 unsent, fit 0: grant", full_egress.decide(frame_inputs(2, 0)).grant, 1);
  proxy_at(full_egress, 0);
  check("held 0, 3 unsent, fit 0: no grant", full_egress.decide(frame_inputs(3, 0)).grant, 0);
  check("held 0, 3 unsent, fit 1: grant", full_egress.decide(frame_inputs(3, 1)).grant, 1);

  // the count is taken in 8 bits, the fit in 2
  ilish::ProxyModel wide;
  proxy_at(wide, 0);
  check("256 unsent reads as 0", wide.decide(frame_inputs(256, 0)).grant, 1);
  proxy_at(wide, 0);
  check("fit 4 reads as 0", wide.decide(frame_inputs(3, 4)).grant, 0);

  // an SOF and a grant in one cycle use the held before the SOF
  ilish::ProxyModel both;
  proxy_at(both, 5);
  ilish::ProxyInputs in = frame_inputs(0, 3);
  in.sof = true;
  result = both.decide(in);
  check("SOF with held 5 and the rule met: grant", result.grant, 1);
  check("SOF with held 5 and the rule met: held 5", result.held, 5);
  in = frame_inputs(1, 3);
  in.sof = true;
  result = both.decide(in);
  check("SOF with held 5 and one unsent: no grant", result.grant, 0);
  check("SOF with held 5 and one unsent: held 4", result.held, 4);

  // life 9: an idle client gets back only 12 - 9 credits
  ilish::ProxyModel nine;
  in = frame_inputs(0, 3);
  in.login_credit = 9;
  in.link_init_done = true;
  nine.decide(in);
  in.link_init_done = false;
  in.sof = true;
  in.line_up = false;
  for (int k = 0; k < 9; k++) nine.decide(in);
  in.sof = false;
  in.line_up = true;
  for (int k = 0; k < 5; k++) nine.decide(in);
  check("life 9, idle: held 3", nine.held(), 3);

  // A link initialization loads held without the rule: three frames queued
  // behind a full far egress still give back all six credits.
  ilish::ProxyModel reload;
  proxy_at(reload, 0);
  in = frame_inputs(3, 0);
  in.link_init_done = true;
  result = reload.decide(in);
  check("init with 3 unsent and fit 0: held 6", result.held, 6);
  in.link_init_done = false;
  in.sof = true;
  result = reload.decide(in);
  check("then a frame: no grant", result.grant, 0);
  check("then a frame: held 5", result.held, 5);
}

void proxy_cases() {
  // init takes the login credit and makes no grant
  ilish::ProxyModel proxy;
  ilish::ProxyInputs in = proxy_inputs(336);
  in.link_init_done = true;
  in.sof = true;
  ilish::ProxyResult result = proxy.decide(in);
  check("proxy init held", result.held, 6);
  check("proxy init no grant", result.grant, 0);
  check("proxy init no violation", result.violation, 0);

  // held at the life credit of 6: the client is owed nothing, whatever the quota
  in = proxy_inputs(336);
  for (int k = 0; k < 3; k++) {
    result = proxy.decide(in);
    check("proxy idle after init " + std::to_string(k), result.grant, 0);
  }
  check("proxy idle after init held", result.held, 6);
  check("proxy idle after init count", result.grant_count, 0);

  // one frame at quota 203: held 5, and a grant needs (5 + 1) * 34 = 204
  in = proxy_inputs(203);
  in.sof = true;
  result = proxy.decide(in);
  check("proxy frame at held 6 no grant", result.grant, 0);
  check("proxy frame held", result.held, 5);
  in.sof = false;
  result = proxy.decide(in);
  check("proxy 203 for 6 credits", result.grant, 0);
  in.quota_free = 204;
  result = proxy.decide(in);
  check("proxy 204 for 6 credits", result.grant, 1);
  check("proxy 204 held", result.held, 6);
  check("proxy 204 count", result.grant_count, 1);
  in.quota_free = 336;
  result = proxy.decide(in);
  check("proxy back at 6 no grant", result.grant, 0);

  // SOF and grant together leave held: the first SOF finds held 6 and gets
  // no grant, the second finds held 5 below 6 and gets one
  in.sof = true;
  result = proxy.decide(in);
  check("proxy first sof no grant", result.grant, 0);
  check("proxy first sof held", result.held, 5);
  in.quota_free = 340;
  result = proxy.decide(in);
  check("proxy sof and grant", result.grant, 1);
  check("proxy sof and grant held", result.held, 5);
  check("proxy sof and grant count", result.grant_count, 2);
  in.sof = false;
  result = proxy.decide(in);
  check("proxy refill", result.grant, 1);
  check("proxy refill held", result.held, 6);
  check("proxy refill count", result.grant_count, 3);

  // a line outage stops grants but keeps the link initialized
  in.sof = true;
  result = proxy.decide(in);
  check("proxy sof", result.held, 5);
  in.sof = false;
  in.line_up = false;
  result = proxy.decide(in);
  check("proxy line down", result.grant, 0);
  in.line_up = true;
  result = proxy.decide(in);
  check("proxy line back", result.grant, 1);
  check("proxy line back held", result.held, 6);
  check("proxy line back count", result.grant_count, 4);

  // leaving Active ends the initialization, so held 5 gets no grant until
  // the next link_init_done, which loads 6
  in.sof = true;
  result = proxy.decide(in);
  check("proxy sof before link drop", result.held, 5);
  in.sof = false;
  in.link_active = false;
  result = proxy.decide(in);
  check("proxy link not active", result.grant, 0);
  check("proxy held kept", result.held, 5);
  in.link_active = true;
  for (int k = 0; k < 3; k++) {
    result = proxy.decide(in);
    check("proxy Active again without init " + std::to_string(k), result.grant, 0);
  }
  check("proxy Active again held", result.held, 5);
  in.link_init_done = true;
  result = proxy.decide(in);
  check("proxy init while Active", result.grant, 0);
  check("proxy init while Active held", result.held, 6);
  check("proxy init while Active count", result.grant_count, 4);
  in.link_init_done = false;

  // four frames with no free pages, then one grant a cycle back to 6
  in.quota_free = 0;
  in.sof = true;
  for (int k = 0; k < 4; k++) result = proxy.decide(in);
  check("proxy drained held", result.held, 2);
  check("proxy drained count", result.grant_count, 4);
  in.sof = false;
  in.quota_free = 336;
  for (int k = 0; k < 4; k++) {
    result = proxy.decide(in);
    check("proxy refill step " + std::to_string(k), result.grant, 1);
    check("proxy refill step held " + std::to_string(k), result.held, 3 + k);
  }
  result = proxy.decide(in);
  check("proxy refill stops at 6", result.grant, 0);
  check("proxy refill count 8", result.grant_count, 8);

  // a lower login credit waits for the next initialization: with life 6
  // every frame is still answered, and the initialization then loads 2
  in.login_credit = 2;
  in.sof = true;
  result = proxy.decide(in);
  check("proxy lowered first frame no grant", result.grant, 0);
  result = proxy.decide(in);
  check("proxy lowered frame answered", result.grant, 1);
  check("proxy lowered life kept", proxy.life(), 6);
  in.sof = false;
  result = proxy.decide(in);
  check("proxy lowered held back to 6", result.held, 6);
  in.link_init_done = true;
  result = proxy.decide(in);
  check("proxy lowered init held", result.held, 2);
  check("proxy lowered init life", proxy.life(), 2);
  in.link_init_done = false;
  in.sof = true;
  result = proxy.decide(in);
  check("proxy life 2 frame at held 2 no grant", result.grant, 0);
  check("proxy life 2 held 1", result.held, 1);
  in.sof = false;
  result = proxy.decide(in);
  check("proxy life 2 grant at held 1", result.grant, 1);
  check("proxy life 2 held back to 2", result.held, 2);
  result = proxy.decide(in);
  check("proxy life 2 no grant at held 2", result.grant, 0);

  // login credit 0 never grants
  ilish::ProxyModel none;
  in = proxy_inputs(336);
  in.login_credit = 0;
  in.link_init_done = true;
  none.decide(in);
  in.link_init_done = false;
  for (int k = 0; k < 3; k++) result = none.decide(in);
  check("login credit 0 no grant", result.grant_count, 0);

  // life 15: the frame rule allows no grant, whatever the quota
  // (held + 1 + 15 is above 9 + 3 even at held 0)
  ilish::ProxyModel full;
  in = proxy_inputs(336);
  in.login_credit = 15;
  in.remote_fit = 3;
  in.link_init_done = true;
  full.decide(in);
  in.link_init_done = false;
  in.sof = true;
  in.line_up = false;
  for (int k = 0; k < 15; k++) full.decide(in);
  check("life 15 held 0", full.held(), 0);
  in.sof = false;
  in.line_up = true;
  in.quota_free = 511;
  for (int k = 0; k < 3; k++) result = full.decide(in);
  check("life 15 no grant", result.grant_count, 0);

  // violation at held 0
  ilish::ProxyModel violator;
  in = proxy_inputs(336);
  in.line_up = false;
  in.link_init_done = true;
  in.login_credit = 1;
  violator.decide(in);
  in.link_init_done = false;
  in.sof = true;
  result = violator.decide(in);
  check("violation first sof", result.held, 0);
  check("violation first sof flag", result.violation, 0);
  result = violator.decide(in);
  check("violation flag", result.violation, 1);
  check("violation held stays 0", result.held, 0);
  check("violation count", violator.violations(), 1);

  // violation with a grant in the same cycle leaves one credit
  in.line_up = true;
  result = violator.decide(in);
  check("violation with grant", result.violation, 1);
  check("violation with grant flag", result.grant, 1);
  check("violation with grant held", result.held, 1);
  check("violation count 2", violator.violations(), 2);

  // link Active since reset without link_init_done: held 0 is not trusted
  ilish::ProxyModel fresh;
  in = proxy_inputs(336);
  for (int k = 0; k < 3; k++) {
    result = fresh.decide(in);
    check("no init no grant " + std::to_string(k), result.grant, 0);
  }
  check("no init held", result.held, 0);
  check("no init count", result.grant_count, 0);

  // link_active rises a cycle ahead of link_init_done, as the port makes it
  ilish::ProxyModel rising;
  in = proxy_inputs(336);
  in.link_active = false;
  rising.decide(in);
  in.link_active = true;
  result = rising.decide(in);
  check("rise before init no grant", result.grant, 0);
  check("rise before init held", result.held, 0);
  in.link_init_done = true;
  result = rising.decide(in);
  check("rise then init no grant", result.grant, 0);
  check("rise then init held", result.held, 6);
  in.link_init_done = false;
  in.sof = true;
  result = rising.decide(in);
  check("rise then init frame", result.grant, 0);
  in.sof = false;
  result = rising.decide(in);
  check("rise then init grant", result.grant, 1);
  check("rise then init grant held", result.held, 6);

  // an initialization in the cycle before the link turns Active still counts
  ilish::ProxyModel early;
  in = proxy_inputs(336);
  in.link_active = false;
  in.link_init_done = true;
  result = early.decide(in);
  check("init while not Active held", result.held, 6);
  in.link_active = true;
  in.link_init_done = false;
  in.sof = true;
  result = early.decide(in);
  check("init while not Active frame", result.held, 5);
  in.sof = false;
  result = early.decide(in);
  check("init while not Active then grant", result.grant, 1);

  // core reset with the link still Active: no grant until link_init_done
  ilish::ProxyModel restarted;
  in = proxy_inputs(0);
  in.link_init_done = true;
  restarted.decide(in);
  in.link_init_done = false;
  in.sof = true;
  for (int k = 0; k < 4; k++) result = restarted.decide(in);
  check("before core reset held", result.held, 2);
  restarted.reset();
  in.sof = false;
  in.quota_free = 336;
  for (int k = 0; k < 3; k++) {
    result = restarted.decide(in);
    check("core reset no grant " + std::to_string(k), result.grant, 0);
  }
  check("core reset held", result.held, 0);
  in.link_init_done = true;
  result = restarted.decide(in);
  check("core reset then init no grant", result.grant, 0);
  check("core reset then init held", result.held, 6);
  in.link_init_done = false;
  in.sof = true;
  restarted.decide(in);
  in.sof = false;
  result = restarted.decide(in);
  check("core reset then init grant", result.grant, 1);
  check("core reset then init count", result.grant_count, 1);

  // lr_allow
  ilish::ProxyModel recovery;
  in = proxy_inputs(203);
  in.link_active = false;
  check("lr_allow 203", recovery.step(in).lr_allow, 0);
  in.quota_free = 204;
  check("lr_allow 204", recovery.step(in).lr_allow, 1);
  check("lr_allow registered", recovery.lr_allow(), 1);
  in.line_up = false;
  check("lr_allow line down", recovery.step(in).lr_allow, 0);
  in.line_up = true;
  in.login_credit = 15;
  in.quota_free = 509;
  check("lr_allow 15 at 509", recovery.step(in).lr_allow, 0);
  in.quota_free = 510;
  check("lr_allow 15 at 510", recovery.step(in).lr_allow, 1);
  in.quota_free = 509 + 512;
  check("quota_free is 9 bits", recovery.step(in).lr_allow, 0);

  // grant count wraps at 256: after the first frame held is 5, and each
  // later cycle has a frame and a grant
  ilish::ProxyModel counter;
  in = proxy_inputs(336);
  in.link_init_done = true;
  counter.decide(in);
  in.link_init_done = false;
  in.sof = true;
  result = counter.decide(in);
  check("grant count first frame", result.grant_count, 0);
  for (int k = 0; k < 255; k++) counter.decide(in);
  check("grant count 255", counter.grant_count(), 255);
  result = counter.decide(in);
  check("grant count wraps", result.grant_count, 0);
  check("grant count wrap held", result.held, 5);
}

// Link Reset requests and violations around a missing initialization
void proxy_request_cases() {
  // Active since reset: the request comes on the second Active cycle and
  // ends with link_init_done
  ilish::ProxyModel fresh;
  ilish::ProxyInputs in = proxy_inputs(336);
  ilish::ProxyResult result = fresh.decide(in);
  check("request not on the first Active cycle", result.lr_request, 0);
  result = fresh.decide(in);
  check("request on the second Active cycle", result.lr_request, 1);
  result = fresh.decide(in);
  check("request held", result.lr_request, 1);
  in.link_init_done = true;
  result = fresh.decide(in);
  check("request off with link_init_done", result.lr_request, 0);
  in.link_init_done = false;
  for (int k = 0; k < 3; k++) result = fresh.decide(in);
  check("no request once initialized", result.lr_request, 0);

  // link_active a cycle ahead of link_init_done, as the port makes them
  ilish::ProxyModel rising;
  in = proxy_inputs(336);
  in.link_active = false;
  rising.decide(in);
  in.link_active = true;
  int requests = rising.decide(in).lr_request;
  in.link_init_done = true;
  requests += rising.decide(in).lr_request;
  in.link_init_done = false;
  for (int k = 0; k < 3; k++) requests += rising.decide(in).lr_request;
  check("normal initialization makes no request", requests, 0);

  // leaving Active and coming back without an initialization asks again,
  // and the link leaving Active for the Link Reset withdraws the request
  in.link_active = false;
  result = rising.decide(in);
  check("no request while not Active", result.lr_request, 0);
  in.link_active = true;
  rising.decide(in);
  result = rising.decide(in);
  check("request after returning uninitialized", result.lr_request, 1);
  in.link_active = false;
  result = rising.decide(in);
  check("request withdrawn when the link leaves Active", result.lr_request, 0);

  // SOFs at held 0 before any initialization are not violations
  ilish::ProxyModel untrusted;
  in = proxy_inputs(336);
  in.sof = true;
  for (int k = 0; k < 4; k++) result = untrusted.decide(in);
  check("SOF at untrusted held 0 not a violation", result.violation, 0);
  check("untrusted violation count", untrusted.violations(), 0);
  check("untrusted held", result.held, 0);
  in.sof = false;
  in.link_init_done = true;
  untrusted.decide(in);
  in.link_init_done = false;
  in.quota_free = 0;
  in.sof = true;
  for (int k = 0; k < 7; k++) result = untrusted.decide(in);
  check("SOF at trusted held 0 is a violation", result.violation, 1);
  check("trusted violation count", untrusted.violations(), 1);
}

// A login with more credit during a life raises life and held by the same
// step at once, with no grant in that cycle or the next
void proxy_life_cases() {
  ilish::ProxyModel proxy;
  ilish::ProxyInputs in = proxy_inputs(0);
  in.login_credit = 2;
  in.link_init_done = true;
  proxy.decide(in);
  in.link_init_done = false;
  in.sof = true;
  proxy.decide(in);
  ilish::ProxyResult result = proxy.decide(in);
  check("life 2 after two frames held", result.held, 0);
  in.sof = false;
  in.quota_free = 336;
  in.login_credit = 5;
  result = proxy.decide(in);
  check("rise held", result.held, 3);
  check("rise life", proxy.life(), 5);
  check("rise no grant", result.grant, 0);
  result = proxy.decide(in);
  check("cycle after rise no grant", result.grant, 0);
  result = proxy.decide(in);
  check("grant two cycles after rise", result.grant, 1);
  check("grant two cycles after rise held", result.held, 4);
  result = proxy.decide(in);
  check("second grant after rise held", result.held, 5);
  result = proxy.decide(in);
  check("no grant at the new life", result.grant, 0);
  check("grants after rise", result.grant_count, 2);

  // an SOF at held 0 in the cycle of a rise is a violation, and held takes the step
  ilish::ProxyModel late;
  in = proxy_inputs(0);
  in.login_credit = 1;
  in.link_init_done = true;
  late.decide(in);
  in.link_init_done = false;
  in.sof = true;
  late.decide(in);
  in.login_credit = 4;
  result = late.decide(in);
  check("rise with SOF at held 0 violation", result.violation, 1);
  check("rise with SOF at held 0 held", result.held, 3);

  // an SOF with held above 0 in the cycle of a rise is taken first
  in.login_credit = 6;
  result = late.decide(in);
  check("rise with SOF at held 3 held", result.held, 4);
  check("rise with SOF at held 3 life", late.life(), 6);

  // no rise before the link has initialized, or in the cycle of the initialization
  ilish::ProxyModel fresh;
  in = proxy_inputs(336);
  in.login_credit = 4;
  result = fresh.decide(in);
  check("no rise before init held", result.held, 0);
  check("no rise before init life", fresh.life(), 0);
  in.link_init_done = true;
  in.login_credit = 3;
  result = fresh.decide(in);
  check("init loads the login credit", result.held, 3);
  check("init loads life", fresh.life(), 3);
}

// step() registers the inputs first, so the grant rules act a cycle late
void proxy_register_cases() {
  ilish::ProxyModel proxy;
  ilish::ProxyInputs in = proxy_inputs(336);
  in.link_init_done = true;
  ilish::ProxyResult result = proxy.step(in);
  check("registered init not yet seen", result.held, 0);
  in.link_init_done = false;
  in.sof = true;
  result = proxy.step(in);
  check("registered init held", result.held, 6);
  in.sof = false;
  in.quota_free = 203;
  result = proxy.step(in);
  check("registered frame held", result.held, 5);
  check("registered frame no grant", result.grant, 0);

  // quota 204 is acted on one cycle after it arrives
  in.quota_free = 204;
  result = proxy.step(in);
  check("registered quota 203 still seen", result.grant, 0);
  in.quota_free = 0;
  result = proxy.step(in);
  check("registered quota 204 grant", result.grant, 1);
  check("registered quota 204 held", result.held, 6);

  // a grant is still made in the cycle the line drops, never after it
  in.quota_free = 336;
  in.sof = true;
  proxy.step(in);
  in.sof = false;
  proxy.step(in);
  in.line_up = false;
  in.sof = true;
  result = proxy.step(in);
  check("registered line drop grant", result.grant, 1);
  in.sof = false;
  result = proxy.step(in);
  check("registered line down no grant", result.grant, 0);
  check("registered line down held", result.held, 5);

  // lr_allow is not delayed
  in.quota_free = 204;
  in.line_up = true;
  check("registered lr_allow at once", proxy.step(in).lr_allow, 1);

  // step() equals decide() on the previous inputs over a random run
  ilish::ProxyModel stepped;
  ilish::ProxyModel direct;
  ilish::ProxyInputs previous;
  previous.login_credit = 0;
  unsigned state = 1;
  auto next = [&state](unsigned range) {
    state = state * 1103515245u + 12345u;
    return (state >> 16) % range;
  };
  int differences = 0;
  int grants = 0;
  for (int k = 0; k < 200000; k++) {
    ilish::ProxyInputs random;
    random.link_init_done = next(40) == 0;
    random.sof = next(3) == 0;
    random.link_active = next(200) != 0;
    random.line_up = next(20) != 0;
    random.quota_free = static_cast<int>(next(400));
    random.login_credit = next(100) == 0 ? static_cast<int>(next(16)) : previous.login_credit;
    const ilish::ProxyResult late = stepped.step(random);
    const ilish::ProxyResult early = direct.decide(previous);
    previous = random;
    grants += late.grant;
    if (late.grant != early.grant || late.held != early.held || late.violation != early.violation
        || late.lr_request != early.lr_request || late.grant_count != early.grant_count)
      differences++;
  }
  check("registered step equals decide a cycle late", differences, 0);
  check("registered random run grants", grants > 10000, 1);
}

}  // namespace

int main() {
  weight_one_full_cells();
  single_client_alternates();
  short_and_long_cells();
  queue_empties();
  blocked_by_credit();
  carry_capped();
  rows_from_words();
  counter_wrap();
  deficit_capped_by_turn();
  gating();
  proxy_cases();
  proxy_frame_cases();
  proxy_request_cases();
  proxy_register_cases();
  proxy_life_cases();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
