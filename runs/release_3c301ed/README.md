# Release run of 3c301ed (cut off)

`make release` on a clean clone of `3c301ed` with an empty build folder and
HOME, from 08:15 UTC, followed by `make model` and `make share`. The commit
adds the entry register at link_control's input, the decode's own copy of the
entry and the registered host read groups to the fixes after release 1.0. The
machine was shut down at about 10:00 UTC with the run still going, and its
build folder went with it. The figures below were read from the stage logs
and nextpnr's reports at 09:50 UTC and noted then. No report lines or
placement picture could be kept, and the run has no summary.

| Stage | Result at 09:50 UTC |
|---|---|
| Test list (CI list and `tests/checks_release.txt`) | 80 passed, 0 failed. `link_outage_fifo_drain`, listed in `tests/known_misses.txt`, passed, and the runner asks for such a check to leave the list, so the summary would have failed on it |
| Netlist smoke and its plant, four-state plant | smoke passes, both plants caught (stage exit codes) |
| Size, crossings, floorplan, placement picture | each stage ended with exit code 0 |
| Place and route | seeds 1 to 3 meet every clock; seed 4 still routing |
| Full-length runs, line coverage, long link files, testbench plants | not ended |
| `make model`, `make share` | not started |

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks (125) | router1 |
|---|---|---|---|---|
| 1 | 91.85 | 122.44 | 153.37, 148.15 | 1,823 s |
| 2 | 91.93 | 115.75 | 141.36, 155.98 | 4,397 s |
| 3 | 91.57 | 121.54 | 132.28, 141.08 | 1,955 s |
| 4 | not routed | | | 42,000 arcs left at 4,780 s |

The client receive clocks met with 132.28 MHz or more on seeds 1 to 3. Seed 1
meets core_clk by 0.22 ns, short of the 0.3 ns that the committed seed needs.

The worst core_clk path of all three seeds starts at the decode register
`in_word`, which the placer put at the receive side (x 36 to 39), and takes a
4.1 to 4.2 ns route to the sequence compares of the per-client state at the
east side (x about 118). The decode's own copy of the entry in `729f9dc` did
not move it. `420e9f3` gives each client's next state its own kept copy of
the word, so that each copy can sit beside the state it feeds.

## Not checked

Everything listed as not ended above, hold slack, and seed 4.
