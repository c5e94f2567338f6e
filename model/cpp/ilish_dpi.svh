// DPI-C imports of the scheduler and credit proxy model
// image selects one of eight model sets (0 to 7). Per-client vectors are
// packed with client 0 in the low bits.

// scheduler result: [0] grant, [3:1] client, [9:4] words, [19:10] rows after, [22:20] cur
import "DPI-C" function void ilish_sched_reset(input int image);
import "DPI-C" function int ilish_sched_decide(input int image, input bit [7:0] avail,
    input bit [7:0] enable, input bit line_up, input bit space_ok, input bit [47:0] words,
    input bit [79:0] freed, input bit [63:0] weight);
import "DPI-C" function int ilish_sched_decide_credit(input int image, input bit [7:0] avail,
    input bit [7:0] enable, input bit line_up, input bit space_ok, input bit [47:0] words,
    input bit [79:0] credit, input bit [63:0] weight);
import "DPI-C" function void ilish_sched_rebase(input int image, input int client,
    input int rows);
import "DPI-C" function int ilish_sched_cur(input int image);
import "DPI-C" function int ilish_sched_deficit(input int image, input int client);
import "DPI-C" function int ilish_sched_sent(input int image, input int client);

// proxy result: [0] grant, [1] violation, [2] lr_allow, [7:4] held, [15:8] grant count
import "DPI-C" function void ilish_proxy_reset(input int image, input int client);
import "DPI-C" function int ilish_proxy_step(input int image, input int client,
    input bit link_init_done, input bit sof, input bit link_active, input bit line_up,
    input int quota_free, input int login_credit, input int unsent_frames, input int remote_fit);
import "DPI-C" function int ilish_proxy_violations(input int image, input int client);
import "DPI-C" function int ilish_proxy_life(input int image, input int client);
