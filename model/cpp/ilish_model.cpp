// Bit-exact model of the ilish-mxp scheduler and credit proxies
#include "ilish_model.h"

#include <algorithm>

namespace ilish {

int16_t saturate16(int32_t value) {
  if (value > INT16_MAX) return INT16_MAX;
  if (value < INT16_MIN) return INT16_MIN;
  return static_cast<int16_t>(value);
}

int remote_credit(int sent, int freed) {
  const int outstanding = (sent - freed) & kRowCountMask;
  return outstanding > kEgressRows ? 0 : kEgressRows - outstanding;
}

int cell_rows(int words) { return ((words & kCellWordMask) + 3) >> 2; }

// scheduler

void SchedulerModel::reset() {
  cur_ = 0;
  deficit_.fill(0);
  sent_.fill(0);
}

void SchedulerModel::rebase(int client, int rows) {
  sent_[client & 7] = rows & kRowCountMask;
}

Decision SchedulerModel::decide(const DecisionInputs& in) {
  // first stage samples
  std::array<bool, kClients> eligible{};
  std::array<int, kClients> words{};
  std::array<int, kClients> rows{};
  std::array<int, kClients> quantum{};
  Decision result;
  for (int i = 0; i < kClients; i++) {
    words[i] = in.words[i] & kCellWordMask;
    rows[i] = cell_rows(words[i]);
    const int credit = in.credit_given ? (in.credit[i] & kRowCountMask)
                                       : remote_credit(sent_[i], in.freed[i] & kRowCountMask);
    eligible[i] = in.avail[i] && rows[i] <= credit && in.enable[i] && in.line_up && in.space_ok;
    quantum[i] = 16 * (in.weight[i] == 0 ? 1 : in.weight[i]);
    result.any_eligible = result.any_eligible || eligible[i];
  }

  // pick and update
  int granted = -1;
  if (eligible[cur_] && deficit_[cur_] > 0) {
    granted = cur_;
    deficit_[cur_] = saturate16(deficit_[cur_] - words[cur_]);
  } else {
    if (!in.avail[cur_]) deficit_[cur_] = 0;
    for (int step = 1; step <= kClients; step++) {
      const int n = (cur_ + step) & 7;
      if (!eligible[n]) continue;
      cur_ = n;

      // A turn starts from the quantum and keeps only a debt, never a credit
      // left over from a turn that remote credit cut short.
      const int16_t d = saturate16(std::min<int>(deficit_[n], 0) + quantum[n]);
      if (d > 0) {
        granted = n;
        deficit_[n] = saturate16(d - words[n]);
      } else {
        deficit_[n] = d;
      }
      break;
    }
  }

  if (granted >= 0) {
    sent_[granted] = (sent_[granted] + rows[granted]) & kRowCountMask;
    result.grant = true;
    result.client = granted;
    result.words = words[granted];
    result.rows = rows[granted];
    result.rows_after = sent_[granted];
  }
  result.cur = cur_;
  return result;
}

// credit proxy

void ProxyModel::reset() {
  held_ = 0;
  life_ = 0;
  jumped_ = false;
  grant_count_ = 0;
  lr_allow_ = false;
  lr_request_ = false;
  violations_ = 0;
  initialized_ = false;
  active_before_ = false;

  // the input registers clear to zero
  registered_ = ProxyInputs();
  registered_.login_credit = 0;
}

ProxyResult ProxyModel::step(const ProxyInputs& in) {
  ProxyResult result = decide(registered_);
  registered_ = in;

  const int login_credit = in.login_credit & 0xf;
  lr_allow_ = in.line_up && (in.quota_free & 0x1ff) >= (login_credit << 5) + (login_credit << 1);
  result.lr_allow = lr_allow_;
  return result;
}

ProxyResult ProxyModel::decide(const ProxyInputs& in) {
  const int quota_free = in.quota_free & 0x1ff;
  const int login_credit = in.login_credit & 0xf;
  ProxyResult result;

  // (held + 1) * 34 is at most 544, so it is formed in 10 bits
  const int needed = ((held_ + 1) << 5) + ((held_ + 1) << 1);

  // held + unsent + 1 <= (9 - life) + fit, with the far egress full
  // the frames the client could leave queued
  const int queued = held_ + (in.unsent_frames & 0xff) + 1;
  const bool frames_ok = queued + life_ <= kQuotaFrames + (in.remote_fit & 3);

  // A login with more credit raises life and held by the same step. The
  // RTL's compares are then a cycle stale, so no grant is made in that cycle
  // or the next.
  const bool rise = initialized_ && !in.link_init_done && login_credit > life_;

  const bool grant = !in.link_init_done && initialized_ && in.line_up && in.link_active && !rise &&
                     !jumped_ && held_ < life_ && quota_free >= needed && frames_ok;

  // a Link Reset is asked for once the link has been Active for two cycles
  // without an initialization
  lr_request_ = in.link_active && active_before_ && !initialized_ && !in.link_init_done;
  active_before_ = in.link_active;

  // SOFs are counted as violations only on a trusted held
  const bool trusted = initialized_;
  if (in.link_init_done)
    initialized_ = true;
  else if (!in.link_active)
    initialized_ = false;

  if (in.link_init_done) {
    held_ = login_credit;
    life_ = login_credit;
  } else {
    int held = held_;
    if (in.sof) {
      if (held == 0)
        result.violation = trusted;
      else
        held--;
    }
    if (grant) held++;
    if (rise) {
      held += login_credit - life_;
      life_ = login_credit;
    }
    held_ = held & 0xf;
  }
  jumped_ = rise;

  if (grant) grant_count_ = (grant_count_ + 1) & 0xff;
  if (result.violation) violations_ = (violations_ + 1) & 0xffff;

  result.grant = grant;
  result.lr_allow = lr_allow_;
  result.lr_request = lr_request_;
  result.held = held_;
  result.grant_count = grant_count_;
  return result;
}

}  // namespace ilish
