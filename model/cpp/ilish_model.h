// Bit-exact model of the ilish-mxp scheduler and credit proxies
#pragma once

#include <array>
#include <cstdint>

namespace ilish {

constexpr int kClients = 8;
constexpr int kRowCountMask = 0x3ff;
constexpr int kEgressRows = 512;
constexpr int kFramePages = 34;
// largest frames in a client's quota of 336 pages
constexpr int kQuotaFrames = 9;
constexpr int kCellWordMask = 0x3f;

// saturate to signed 16 bits
int16_t saturate16(int32_t value);

// credit[i] as the scheduler's first stage forms it
int remote_credit(int sent, int freed);

// rows a cell of 4-byte words takes in the far egress
int cell_rows(int words);

struct DecisionInputs {
  std::array<bool, kClients> avail{};
  // Taken as 6 bits and not clamped to 1 to 32, so a testbench sees what an
  // out-of-range cell_words would cost (33 to 63 give 9 to 16 rows).
  std::array<uint8_t, kClients> words{};
  std::array<uint16_t, kClients> freed{};
  std::array<bool, kClients> enable{};
  std::array<uint8_t, kClients> weight{};
  bool line_up = false;
  bool space_ok = false;

  // Credit taken as given instead of formed from freed, for a testbench that
  // samples it from the decision trace.
  bool credit_given = false;
  std::array<uint16_t, kClients> credit{};
};

struct Decision {
  bool grant = false;
  int client = 0;
  int words = 0;
  int rows = 0;
  int rows_after = 0;
  int cur = 0;
  bool any_eligible = false;
};

class SchedulerModel {
 public:
  SchedulerModel() { reset(); }
  void reset();

  Decision decide(const DecisionInputs& in);
  void rebase(int client, int rows);

  int cur() const { return cur_; }
  int16_t deficit(int client) const { return deficit_[client]; }
  int sent(int client) const { return sent_[client]; }
  int credit(int client, int freed) const { return remote_credit(sent_[client], freed); }

  // test access
  void set_deficit(int client, int16_t value) { deficit_[client] = value; }
  void set_cur(int client) { cur_ = client & 7; }

 private:
  int cur_ = 0;
  std::array<int16_t, kClients> deficit_{};
  std::array<int, kClients> sent_{};
};

struct ProxyInputs {
  bool link_init_done = false;
  bool sof = false;
  bool link_active = false;
  bool line_up = false;
  int quota_free = 0;
  // credit of the latest login frame toward the client, from its egress buffer
  int login_credit = 6;
  // frames of the client not yet sent in full, and largest frames that the
  // scheduler's remote credit holds (0 to 3)
  int unsent_frames = 0;
  int remote_fit = 3;
};

// Values registered at the end of the stepped cycle.
struct ProxyResult {
  bool grant = false;
  bool violation = false;
  bool lr_allow = false;
  bool lr_request = false;
  int held = 0;
  int grant_count = 0;
};

// step() is one core cycle of the RTL: the grant rules run on the inputs
// registered at the previous step, and lr_allow on the inputs given.
// decide() runs the grant rules alone on inputs as the proxy has registered
// them.
class ProxyModel {
 public:
  ProxyModel() { reset(); }
  void reset();

  ProxyResult step(const ProxyInputs& in);
  ProxyResult decide(const ProxyInputs& registered);

  int held() const { return held_; }
  int life() const { return life_; }
  int grant_count() const { return grant_count_; }
  bool lr_allow() const { return lr_allow_; }
  bool lr_request() const { return lr_request_; }
  int violations() const { return violations_; }

 private:
  int held_ = 0;
  int life_ = 0;
  bool jumped_ = false;
  int grant_count_ = 0;
  bool lr_allow_ = false;
  bool lr_request_ = false;
  int violations_ = 0;
  bool initialized_ = false;
  bool active_before_ = false;
  ProxyInputs registered_;
};

}  // namespace ilish
