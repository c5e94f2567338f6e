// DPI-C wrapper of the scheduler and credit proxy model
#include "svdpi.h"

#include "ilish_model.h"

namespace {

// one model set for each image of a back-to-back testbench
constexpr int kImages = 8;
ilish::SchedulerModel schedulers[kImages];
ilish::ProxyModel proxies[kImages][ilish::kClients];

// field of a packed per-client vector, client 0 in the low bits
int field(const svBitVecVal* vector, int index, int width) {
  int value = 0;
  for (int bit = 0; bit < width; bit++) {
    const int position = index * width + bit;
    value |= static_cast<int>((vector[position / 32] >> (position % 32)) & 1u) << bit;
  }
  return value;
}

int encode(const ilish::Decision& decision) {
  int result = decision.cur << 20;
  if (decision.grant)
    result |= 1 | (decision.client << 1) | (decision.words << 4) | (decision.rows_after << 10);
  return result;
}

ilish::DecisionInputs unpack(const svBitVecVal* avail, const svBitVecVal* enable, svBit line_up,
                             svBit space_ok, const svBitVecVal* words, const svBitVecVal* weight) {
  ilish::DecisionInputs in;
  for (int i = 0; i < ilish::kClients; i++) {
    in.avail[i] = field(avail, i, 1);
    in.enable[i] = field(enable, i, 1);
    in.words[i] = static_cast<uint8_t>(field(words, i, 6));
    in.weight[i] = static_cast<uint8_t>(field(weight, i, 8));
  }
  in.line_up = line_up & 1;
  in.space_ok = space_ok & 1;
  return in;
}

}  // namespace

extern "C" {

// scheduler

void ilish_sched_reset(int image) { schedulers[image & 7].reset(); }

int ilish_sched_decide(int image, const svBitVecVal* avail, const svBitVecVal* enable,
                       svBit line_up, svBit space_ok, const svBitVecVal* words,
                       const svBitVecVal* freed, const svBitVecVal* weight) {
  ilish::DecisionInputs in = unpack(avail, enable, line_up, space_ok, words, weight);
  for (int i = 0; i < ilish::kClients; i++)
    in.freed[i] = static_cast<uint16_t>(field(freed, i, 10));
  return encode(schedulers[image & 7].decide(in));
}

int ilish_sched_decide_credit(int image, const svBitVecVal* avail, const svBitVecVal* enable,
                              svBit line_up, svBit space_ok, const svBitVecVal* words,
                              const svBitVecVal* credit, const svBitVecVal* weight) {
  ilish::DecisionInputs in = unpack(avail, enable, line_up, space_ok, words, weight);
  in.credit_given = true;
  for (int i = 0; i < ilish::kClients; i++)
    in.credit[i] = static_cast<uint16_t>(field(credit, i, 10));
  return encode(schedulers[image & 7].decide(in));
}

void ilish_sched_rebase(int image, int client, int rows) {
  schedulers[image & 7].rebase(client, rows);
}

int ilish_sched_cur(int image) { return schedulers[image & 7].cur(); }

int ilish_sched_deficit(int image, int client) {
  return schedulers[image & 7].deficit(client & 7);
}

int ilish_sched_sent(int image, int client) { return schedulers[image & 7].sent(client & 7); }

// credit proxies

void ilish_proxy_reset(int image, int client) { proxies[image & 7][client & 7].reset(); }

int ilish_proxy_step(int image, int client, svBit link_init_done, svBit sof, svBit link_active,
                     svBit line_up, int quota_free, int login_credit, int unsent_frames,
                     int remote_fit) {
  ilish::ProxyInputs in;
  in.link_init_done = link_init_done & 1;
  in.sof = sof & 1;
  in.link_active = link_active & 1;
  in.line_up = line_up & 1;
  in.quota_free = quota_free;
  in.login_credit = login_credit;
  in.unsent_frames = unsent_frames;
  in.remote_fit = remote_fit;
  const ilish::ProxyResult result = proxies[image & 7][client & 7].step(in);
  return (result.grant ? 1 : 0) | (result.violation ? 2 : 0) | (result.lr_allow ? 4 : 0) |
         (result.held << 4) | (result.grant_count << 8);
}

int ilish_proxy_violations(int image, int client) {
  return proxies[image & 7][client & 7].violations();
}

int ilish_proxy_life(int image, int client) { return proxies[image & 7][client & 7].life(); }

}
