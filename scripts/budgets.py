#!/usr/bin/env python3
"""Recomputes the rate, buffer, latency and resync sums and checks their margins."""
import argparse
import math
import sys

CLIENTS = 8
CLIENT_BYTES_PER_S = 106.25e6          # 1GFC character rate, one byte a character
FRAME_GAP_BYTES = 4 + 4 + 24           # SOF, EOF and six Idle words
MIN_STORED, MAX_STORED = 28, 2140      # header + payload + CRC
LINE_WORD_BYTES = 8
LINE_WORDS_PER_S = 125e6
MARKER_PERIOD, MARKER_WORDS, CREDIT_SPACING = 2048, 4, 32
LEAD_IN_WORDS = 16                     # a 17-word cell that does not fit before the marker
ROW_BYTES, PAGE_BYTES = 16, 64
EGRESS_ROWS = 512
QUOTA_PAGES, ADVERTISED, MAX_FRAME_PAGES = 336, 6, 34
CORE_HZ = 90e6
BUFFER_EFFICIENCY = 0.70

# line receive restart, from clock_reset and line_rx
MONITOR_CYCLES = 4096                  # steady core cycles before line_rx_clk counts as back
EDGE_START_CYCLES = 1 + 3 * 8          # one idle cycle, then stop, divider reset and start
DELAYF_TAPS, DELAYF_STEP_CYCLES = 127, 4
LOCK_US = 50.0                         # three marker periods (49.2 us), deskew and crossing
LOCK_DROP_US = 33.0                    # two missed markers (32.8 us) and the parser
REF_HZ = 25e6
STRETCH_CYCLES = 512                   # reference cycles of reset after rst_n rises

# assumed figures
FIBRE_KM, FIBRE_US_PER_KM = 5, 5.0
LINE_MODULE_US = 2.0
PIPELINE_US = 1.0


def line_words(stored):
    words = stored // 4
    cells = math.ceil(words / 32)
    last = words - 32 * (cells - 1)
    return cells + 16 * (cells - 1) + math.ceil(last / 2)


def main():
    global FIBRE_KM, EGRESS_ROWS
    parser = argparse.ArgumentParser()
    parser.add_argument("--fibre-km", type=float, default=FIBRE_KM)
    parser.add_argument("--egress-rows", type=int, default=EGRESS_ROWS)
    parser.add_argument("--monitor-cycles", type=int, default=MONITOR_CYCLES)
    parser.add_argument("--stretch-cycles", type=int, default=STRETCH_CYCLES)
    args = parser.parse_args()
    FIBRE_KM, EGRESS_ROWS = args.fibre_km, args.egress_rows
    failures = 0
    line_gbps = LINE_WORDS_PER_S * LINE_WORD_BYTES * 8 / 1e9
    client_gbps = CLIENTS * CLIENT_BYTES_PER_S * 8 / 1e9

    ratios = {s: line_words(s) * LINE_WORD_BYTES / (s + FRAME_GAP_BYTES)
              for s in range(MIN_STORED, MAX_STORED + 1, 4)}
    worst = max(ratios, key=ratios.get)
    credit_gbps = line_gbps / CREDIT_SPACING
    marker_gbps = line_gbps * (MARKER_WORDS + LEAD_IN_WORDS) / MARKER_PERIOD
    need = client_gbps * ratios[worst] + credit_gbps + marker_gbps
    rows = [("line, each way", need, line_gbps,
             f"{client_gbps:.2f} x {ratios[worst]:.4f} ({worst} stored bytes)"
             f" + {credit_gbps:.3f} credit + {marker_gbps:.3f} markers")]

    buffer_need = 2 * client_gbps / BUFFER_EFFICIENCY
    buffer_cap = 128 * CORE_HZ * 2 / 1e9
    rows.append(("shared buffer", buffer_need, buffer_cap,
                 f"({client_gbps:.2f} write + {client_gbps:.2f} read) / {BUFFER_EFFICIENCY}"))

    credit_refresh_us = CLIENTS * CREDIT_SPACING / LINE_WORDS_PER_S * 1e6
    loop_us = 2 * FIBRE_KM * FIBRE_US_PER_KM + LINE_MODULE_US + credit_refresh_us + PIPELINE_US
    largest_rows_bytes = math.ceil(MAX_STORED / ROW_BYTES) * ROW_BYTES
    egress_need = loop_us * 1e-6 * CLIENT_BYTES_PER_S + largest_rows_bytes
    rows.append(("egress buffer (bytes)", egress_need, EGRESS_ROWS * ROW_BYTES,
                 f"{loop_us:.2f} us x 106.25 MB/s + {largest_rows_bytes}"))

    small = 68
    small_pages = math.ceil(small / PAGE_BYTES)
    small_rate = CLIENT_BYTES_PER_S / (small + FRAME_GAP_BYTES)
    inflight = small_pages * small_rate * loop_us * 1e-6
    reserved = ADVERTISED * MAX_FRAME_PAGES
    rows.append(("in-flight pages", inflight + small_pages, QUOTA_PAGES - reserved,
                 f"{small_pages} x {small_rate/1e6:.4f} M/s x {loop_us:.2f} us + one open frame"))

    frame_us = (MAX_STORED + 8) / CLIENT_BYTES_PER_S * 1e6
    limit_us = frame_us + 2.0
    stages_us = {
        "client capture, alignment, receive FIFO": 24 / 106.25 + 6 / 90,
        "row assembly, write arbiter, SECDED, write": 6 / 90,
        "final cell: readiness, decision, read tree": 14 / 90,
        "line_tx FIFO crossing, scrambler, gearing": 12 / 125,
        "line_rx alignment, deskew (8), parse, FIFO": 24 / 125 + 4 / 90,
        "link_control, egress write, CRC check, commit": 8 / 90,
        "commit pointer to client_tx_clk, SOF start": 8 / 106.25,
    }
    added = frame_us + sum(stages_us.values())
    rows.append(("added latency (us)", added, limit_us,
                 f"{frame_us:.2f} frame + {sum(stages_us.values()):.2f} pipeline"))

    # Lock after the line returns. A lost forwarded clock holds line_rx in
    # reset for the monitor wait, then the edge clock restarts and DELAYF trims
    # before the markers are sought. Without a clock loss an old lock drops first.
    marker_us = MARKER_PERIOD / LINE_WORDS_PER_S * 1e6
    monitor_us = args.monitor_cycles / CORE_HZ * 1e6
    edge_start_us = EDGE_START_CYCLES / CORE_HZ * 1e6
    trim_us = DELAYF_TAPS * DELAYF_STEP_CYCLES / LINE_WORDS_PER_S * 1e6
    clock_lost_us = monitor_us + edge_start_us + trim_us + LOCK_US
    old_lock_us = LOCK_DROP_US + LOCK_US
    relock_us = max(clock_lost_us, old_lock_us)

    # resync: relock, two round trips with the line modules, two credit rotations
    round_trip_us = 2 * FIBRE_KM * FIBRE_US_PER_KM + LINE_MODULE_US
    resync_us = relock_us + 2 * round_trip_us + 2 * credit_refresh_us
    rows.append(("resync (us)", resync_us, 1000.0,
                 f"{relock_us:.1f} relock ({monitor_us:.1f} monitor + {edge_start_us:.1f} edge clock"
                 f" + {trim_us:.1f} trim + {LOCK_US:.0f} lock) + 2 x {round_trip_us:.0f} round trip"
                 f" + 2 x {credit_refresh_us:.2f} credit rotation"))

    # Shortest reset. The far end's last word of our old life reaches us two
    # line delays plus an old lock drop after rst_n falls, and our earliest
    # lock comes two marker periods after line_rx leaves reset. The image
    # stretches every rst_n pulse on ref_clk, so the reset lasts at least the
    # stretch however short the pulse is.
    last_far_word_us = round_trip_us + LOCK_DROP_US
    earliest_lock_us = monitor_us + edge_start_us + 2 * marker_us
    reset_low_us = max(last_far_word_us - earliest_lock_us, 0.0)
    stretch_us = args.stretch_cycles / REF_HZ * 1e6
    rows.append(("reset stretch (us)", reset_low_us, stretch_us,
                 f"{last_far_word_us:.1f} last far word - {earliest_lock_us:.1f} earliest lock,"
                 f" against {args.stretch_cycles} ref_clk cycles"))

    print(f"{'sum':24s} {'need':>10s} {'capacity':>10s} {'margin':>8s}  derivation")
    for name, value, cap, how in rows:
        margin = 1 - value / cap
        status = "ok" if margin > 0 else "MISS"
        failures += status != "ok"
        print(f"{name:24s} {value:10.3f} {cap:10.3f} {margin*100:7.1f}%  {how} [{status}]")
    for name, us in stages_us.items():
        print(f"  latency stage: {name}: {us:.3f} us")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
