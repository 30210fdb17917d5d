# Equivalence of RTL rewrites made for timing

EQUIV_BUILD ?= build/equiv
# The queue as it stood before its pick was split by fill_busy, and the queue under test
EQUIV_QUEUE_GOLD_COMMIT ?= dc135a4
EQUIV_QUEUE_GATE ?= rtl/mtp_channel_queue.sv

.PHONY: equiv pick-equiv equiv-selftest

equiv: pick-equiv

pick-equiv:
	@rm -rf $(EQUIV_BUILD)/pick && mkdir -p $(EQUIV_BUILD)/pick
	@git cat-file -e $(EQUIV_QUEUE_GOLD_COMMIT):rtl/mtp_channel_queue.sv || { echo "pick-equiv: commit $(EQUIV_QUEUE_GOLD_COMMIT) is not in this clone"; exit 1; }
	git show $(EQUIV_QUEUE_GOLD_COMMIT):rtl/mtp_channel_queue.sv | sed 's/^module mtp_channel_queue/module queue_gold/' > $(EQUIV_BUILD)/pick/gold.sv
	sed 's/^module mtp_channel_queue/module queue_gate/' $(EQUIV_QUEUE_GATE) > $(EQUIV_BUILD)/pick/gate.sv
	cp rtl/mtp_pkg.sv rtl/mtp_first_set.sv $(EQUIV_BUILD)/pick/
	@grep -q '^module queue_gold' $(EQUIV_BUILD)/pick/gold.sv && grep -q '^module queue_gate' $(EQUIV_BUILD)/pick/gate.sv
	cd $(EQUIV_BUILD)/pick && yosys -q -l equiv.log -s $(CURDIR)/formal/queue_pick_equiv.ys
	@echo "pick-equiv: PASS, every register and output of the queue proved equal"

# The proof must fail on a queue whose busy copy lets write entries through
equiv-selftest:
	@mkdir -p $(EQUIV_BUILD)/bad
	sed 's/entry_ready\[entry\] & (busy == 0)/entry_ready[entry] \& (busy <= 1)/' rtl/mtp_channel_queue.sv > $(EQUIV_BUILD)/bad/mtp_channel_queue.sv
	@! cmp -s rtl/mtp_channel_queue.sv $(EQUIV_BUILD)/bad/mtp_channel_queue.sv || { echo "equiv-selftest: the fault was not inserted"; exit 1; }
	@if $(MAKE) --no-print-directory pick-equiv EQUIV_QUEUE_GATE=$(EQUIV_BUILD)/bad/mtp_channel_queue.sv EQUIV_BUILD=$(EQUIV_BUILD)/bad >$(EQUIV_BUILD)/bad/run.log 2>&1; then \
	  echo "equiv-selftest: FAIL, the proof passed a faulty queue"; exit 1; \
	else echo "equiv-selftest: PASS, the proof failed on the faulty queue (build/equiv/bad/run.log)"; fi
