# Murphi models of the link protocol and the scheduler pipeline, run with rumur

BUILD ?= ../../build/model
CHECK := BUILD=$(BUILD) ./check.sh

# models that must pass
MODELS := link link_deep link_deep_down link_reset link_reset_sender_down link_reset_receiver_down \
          link_reset_image link_reset_twice link_reset_twice_fault link_reset_mixed \
          link_reset_twice_down link_reset_sender_twice_down link_reset_fifo \
          sched sched_uncapped sched_rewind_at_grant sched_cap

# configurations that must still show their counterexample
COUNTEREXAMPLES := cx_stale_rebase cx_resent_frame_lost cx_fresh_stale_word \
                   cx_reset_replay cx_second_reset cx_fresh_echo cx_both_fresh_freed \
                   cx_ack_freed cx_image_twice cx_readopt_down cx_fifo_top \
                   cx_sched_three_cycles cx_sched_deficit cx_sched_carry cx_sched_rewind \
                   cx_sched_cap_late cx_sched_cap_start

all: $(MODELS) $(COUNTEREXAMPLES)

.PHONY: all clean $(MODELS) $(COUNTEREXAMPLES)

link:
	$(CHECK) $@ link.m pass OFFER_AT_START=1

link_deep:
	$(CHECK) $@ link.m pass CAP=4 MAXDOWN=0 OFFER_AT_START=1

link_deep_down:
	$(CHECK) $@ link.m pass CAP=3 MAXFAULT=1 OFFER_AT_START=1

link_reset:
	$(CHECK) $@ link.m pass MAXRESET=1 MAXFAULT=1 MAXDOWN=0

link_reset_sender_down:
	$(CHECK) $@ link.m pass MAXRESET=1 RESET_END=0 MAXFAULT=0 MAXDOWN=1 NF0=2 NF=2 OFFER_AT_START=1

link_reset_receiver_down:
	$(CHECK) $@ link.m pass MAXRESET=1 RESET_END=1 MAXFAULT=0 MAXDOWN=1 NF0=2 NF=2 OFFER_AT_START=1 CHECK_PROGRESS=0

# a cell FIFO between the grant and the line, drained in every phase
link_reset_fifo:
	$(CHECK) $@ link.m pass FIFO=1 MAXRESET=1 RESET_END=1 MAXFAULT=0 MAXDOWN=0

# whole-image reset: egress and running counts lost, line down both ways
link_reset_image:
	$(CHECK) $@ link.m pass MAXRESET=1 RESET_KIND=1 MAXFAULT=1 MAXDOWN=0

# two core resets, of one end or one of each, at any step
link_reset_twice:
	$(CHECK) $@ link.m pass MAXRESET=2 MAXFAULT=0 MAXDOWN=0

link_reset_twice_fault:
	$(CHECK) $@ link.m pass MAXRESET=2 MAXFAULT=1 MAXDOWN=0 NF0=2 NF=2

link_reset_mixed:
	$(CHECK) $@ link.m pass MAXRESET=2 RESET_KIND=2 MAXFAULT=0 MAXDOWN=0

link_reset_twice_down:
	$(CHECK) $@ link.m pass MAXRESET=2 MAXFAULT=0 MAXDOWN=1 NF0=1 NF=1 OFFER_AT_START=1

# With two frames only the sending end fits in 300 s, without the progress check.
link_reset_sender_twice_down:
	$(CHECK) $@ link.m pass MAXRESET=2 RESET_END=0 MAXFAULT=0 MAXDOWN=1 NF0=2 NF=2 OFFER_AT_START=1 CHECK_PROGRESS=0

# the sender replays its unacknowledged frames to a reset far end
cx_reset_replay:
	$(CHECK) $@ link.m "frame committed twice" FIX_ONCE=0 MAXRESET=1 MAXFAULT=0 MAXDOWN=0

# far_fresh alone: the second life of an end hears the replies to the first
cx_second_reset:
	$(CHECK) $@ link.m "sender view within the egress size" FIX_TWICE=0 MAXRESET=2 RESET_END=0 MAXFAULT=0 MAXDOWN=0

# resync words echo epoch_served: two fresh ends never hear each other
cx_fresh_echo:
	$(CHECK) $@ link.m "liveness property .* violated" FIX_ECHO=0 MAXRESET=2 MAXFAULT=0 MAXDOWN=0

# freed rows only from normal and applied words: two fresh ends overfill an egress
cx_both_fresh_freed:
	$(CHECK) $@ link.m "sender view within the egress size" FIX_BOTH=0 MAXRESET=2 MAXFAULT=0 MAXDOWN=0

# freed rows from fresh acknowledge words only: after a line loss a fresh end
# reaches DONE on a plain acknowledge word with its reset count
cx_ack_freed:
	$(CHECK) $@ link.m "egress buffer overflow" FIX_BOTH=1 MAXRESET=2 MAXFAULT=0 MAXDOWN=1 NF0=2 NF=2 CHECK_PROGRESS=0

# next adopted again after a line loss in ACK: frames sent in the outage are dropped
cx_readopt_down:
	$(CHECK) $@ link.m "frame lost that the reset rules keep" FIX_ADOPT=0 MAXRESET=1 RESET_END=1 MAXFAULT=0 MAXDOWN=1 NF0=2 NF=2 OFFER_AT_START=1 CHECK_PROGRESS=0

# resync words carry the running top: a cell that leaves the FIFO after the
# far reset is seen is passed over
cx_fifo_top:
	$(CHECK) $@ link.m "frame lost that the reset rules keep" FIX_TOP=0 FIFO=1 MAXRESET=1 RESET_END=1 MAXFAULT=0 MAXDOWN=0

# far_fresh kept through a line loss: two whole-image resets look like one
cx_image_twice:
	$(CHECK) $@ link.m "sender view within the egress size" FIX_DOWN=0 MAXRESET=2 RESET_KIND=1 RESET_END=0 MAXFAULT=0 MAXDOWN=0

# the design's rule: a turn starts from min(deficit, 0) + quantum
sched:
	$(CHECK) $@ sched.m pass DRR_RULE=2 TIGHT=1 WAIT_BOUND=9

# the earlier rule, which carried a positive deficit, under the weaker bound
sched_uncapped:
	$(CHECK) $@ sched.m pass

# a rewind applied in any cycle, as first built
cx_sched_rewind:
	$(CHECK) $@ sched.m "granted cell differs from the sampled one" DRR_RULE=2 TIGHT=1 WAIT_BOUND=9 REWIND=1

# the design: a rewind takes effect only at the clock edge that takes a grant
sched_rewind_at_grant:
	$(CHECK) $@ sched.m pass DRR_RULE=2 TIGHT=1 WAIT_BOUND=9 REWIND=2

# Client 1 capped, turned on and off at any step, 0 or 1 word a step. With a far
# egress of 4 rows it takes about 400 s, so the egress is cut to 3.
sched_cap:
	$(CHECK) $@ sched.m pass DRR_RULE=2 TIGHT=1 WAIT_BOUND=9 CAP=1 EG=3

# the debit a cycle after the edge where sent counts the grant
cx_sched_cap_late:
	$(CHECK) $@ sched.m "granted a cell against an empty bucket" DRR_RULE=2 TIGHT=1 WAIT_BOUND=9 CAP=1 EG=3 CAP_LATE=1

# debits while the cap is off, and no load at turn-on
cx_sched_cap_start:
	$(CHECK) $@ sched.m "bucket level at or above -WMAX" DRR_RULE=2 TIGHT=1 WAIT_BOUND=9 CAP=1 EG=3 CAP_LOAD=0

cx_stale_rebase:
	$(CHECK) $@ link.m "sender view covers the far egress" FIX_ROWS=0 FIX_FRESH=0

cx_resent_frame_lost:
	$(CHECK) $@ link.m "liveness property .* violated" FIX_LOST=0 NF0=1 NF=1 MAXDOWN=0

cx_fresh_stale_word:
	$(CHECK) $@ link.m "acknowledge of a frame never sent in full" FIX_FRESH=0 MAXRESET=1 MAXFAULT=0 MAXDOWN=0

cx_sched_three_cycles:
	$(CHECK) $@ sched.m "granted a client with no ready cell" CADENCE=3

cx_sched_deficit:
	$(CHECK) $@ sched.m "deficit at least one word above minus a full cell" DRR_RULE=0

# the specification's rule still carries a positive deficit over a loss of credit
cx_sched_carry:
	$(CHECK) $@ sched.m "deficit below quantum" TIGHT=1

clean:
	rm -rf $(BUILD)
