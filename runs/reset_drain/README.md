# Drain after the west reset on the 5 km line

`reset_short_pulse` missed its drain window of 1,500 µs in the release run of
`67a0e76`. The same scenario was run alone on `ebe4f66` (the testbench of
`67a0e76` unchanged), once with `+proxy_trace=6 +trace_links +verbose` and
twice from a scratch copy of the bench that printed every 25 µs each client's
queue, frames sent and received, proxy `held`, `unsent_frames`, `remote_fit`,
remote credit and quota, and counted the core cycles in which each proxy rule
held back an owed R_RDY. The second copy also timed, at every client, the R_RDY
after each frame it received and the next SOF after that R_RDY. All three runs
ended as the release run did:

```
[1876000 ns] ERROR traffic did not drain in 1500 us: 0 frames owed
[1876000 ns]   east client 6: PS_ACTIVE, 0 queued, 1 without R_RDY, 0 owed to the far client
FAIL reset_short_pulse (1 errors, 1897 us simulated)
```

## Cause

The `rst_n` pulse also asserts `ptr_rst`, which returns each west proxy's
snooped BB_Credit to 1, and the scenario sends no login after the reset. West
then sends to each west client one frame at a time and waits for its R_RDY
(specification, sections client_port and credit_proxy, and the interface
document, Behaviour at the client ports). While the west client is still
sending its own frames, the R_RDY can leave only after the frame in progress. Each frame
toward a west client then takes 5.45 µs instead of the 3.65 µs at which its
east partner sends. The east clients' frames pile up in the far egress, each
east client's remote credit stays near zero from about 550 µs on, and the frame
rule (`held + unsent + 1 <= 3 + fit`, with `fit` 0) paces the east clients'
R_RDYs to match. The design behaves as specified. Its own part of each cycle,
from the client's R_RDY to our next SOF, is 0.22 µs.

| Measured at the west clients, all eight (µs) | Own queue busy | Own queue empty |
|---|---:|---:|
| R_RDY after the EOF of a frame received | 2.05 | 0.23 |
| Next SOF after that R_RDY | 0.22 | 0.22 |
| SOF to SOF | 5.45 | 3.42 |
| Frames | 1,443 | 821 |

No quota test held a grant in any cycle. All eight east clients sat at zero
remote credit, so the scheduler's share was not the limit, and the last
deliveries to the eight west clients fell between 1,760 and 1,872 µs. East
client 6 was last only by its own load.

## Timeline of east client 6 toward west client 6 (seed 1)

| Time (µs) | Event |
|---|---|
| 272.5 | west `rst_n` low for 39 ns, west clients lose sync |
| 293.1 | west `ptr_rst` and `core_rst` end (20.58 and 20.62 µs) |
| 299.0 | east `line_up` falls and its proxies stop granting |
| 375.7 | west `line_up` |
| 376.65 | all links Active, the drain window opens |
| 400.5 | east `line_up` |
| 431.1 | west resync done, west clients' frames move |
| 455.9 | east resync done, east client 6's first grant at 456.0 |
| about 480 | its first frames reach west client 6, one line delay later |
| 510 | its remote credit falls below one largest frame and stays there |
| 1,524.4 | west client 6 has sent its last frame, and frames toward it now come every 3.4 µs |
| 1,808.9 | east client 6's last SOF |
| 1,872.0 | last frame delivered to west client 6 |
| 1,876.65 | the window closes with one R_RDY owed to east client 6 |
| 1,877 to 1,879 | that R_RDY, once `fit` reaches 3 |

So the drain took 1,503 µs against the 1,095 µs of client link for which the
window was sized. About 105 µs pass before east's first frames reach the west
clients (east's resync and a line delay), about 340 µs go to the one-credit
pace while the west clients send, and the last credit waits for the far egress
to empty. The 13 to 20 frames a client (125 in all) lost at the reset shorten it
by about 50 µs. The entry register of `e2cffbf` moves every line entry by one core cycle,
which changes where each R_RDY meets the client's own frames but not the pace.
The drain varies with the random frame sizes and R_RDY waits by about 30 µs
for one pair of clients, so the 15 µs left on `5eba692` and the 3 µs missed on
`67a0e76` are both inside that spread. `e2cffbf` and `5eba692` were not run again.

## Fix

The window is set from the arithmetic of the scenario's own load, in
`tests/top/scenarios.svh` (`traffic_after_reset`). Each west client sends its
own 300 frames at 97 words (3.65 µs) each from about 54 µs after the links are
Active, so it is busy until about 1,140 µs. East's frames reach it four line
delays after that point (104.5 µs measured). Until 1,140 µs, 190 frames arrive
at 5.45 µs each, and the other 110 at 3.6 µs (84 words of frame, 0.23 µs
for the R_RDY and 0.22 µs for our turnaround), so the last one arrives 1,430 µs
after the first, and the last R_RDY at east follows once the far egress has
drained (6 µs later at seed 1), which gives 1,450 µs. A throwaway model of one
client link with the client model's rules (not kept) gave a standard deviation
of 31 µs over 160 runs, so we add 100 µs. The window is
1,550 µs plus four line delays (1,650 µs), and the scenario prints its drain
time and margin, which `runs/full/record.py` puts in the full-run record. The
short line keeps its 400 µs.

| Run | Window | Drain | Result |
|---|---:|---:|---|
| seed 1, before | 1,500 µs | over 1,500 µs (1,503 µs in the run after, which is the same up to the window) | FAIL |
| seed 1, after (`run.sh --full reset_short_pulse` on `b4d0ef3`) | 1,650 µs | 1,503 µs, margin 147 µs | PASS, 971 s |
| seed 2, after | 1,650 µs | 1,495 µs, margin 155 µs | PASS |
| seed 1, after, with a planted fault | 1,650 µs | 1,686 µs, margin -36 µs | FAIL |

The seed 2 and planted runs used the same window on the tree just before
`b4d0ef3`, whose note printed a negative margin as an unsigned number. The
planted fault delays the R_RDY tally into each client transmitter by 96
`client_tx_clk` cycles (0.9 µs). It was made in a scratch copy of
`client_tx.sv`, not committed, and the run failed with "traffic did not drain
in 1650 us: 21 frames owed" and then drained 36 µs late. The negative margin
was seen printed on the short line with the window cut to 100 µs in a scratch
copy ("drained in 153 us, window 100 us, margin -52 us"). On the short line
`reset_short_pulse`, `reset_one_image`, `reset_twice` and
`reset_during_line_loss` pass on `b4d0ef3` (seed 1), draining in 144 to
153 µs of 400 µs.

## Not checked

The 300 frames of the arithmetic are those queued, and the frames lost at the
reset make the real drain shorter, which the margin does not count. Whether a
real client logs in again after its own image's `rst_n`, which would restore
its BB_Credit and the full rate toward it, is not known here. A client that
does not gets 58% of its link rate toward it while it sends at full rate
itself. `reset_one_image` and `reset_twice` queue the same load at full length
and are not in the full list. `reset_during_line_loss` at full length has a
longer resync than the window assumes. None of the three was run at full length.
