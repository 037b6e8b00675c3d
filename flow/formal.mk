FORMAL ?= build/formal

# one solver process for each task
FORMAL_JOBS := 2

.PHONY: formal formal-slot-pointer formal-align-keep formal-eco-restructure
formal: formal-slot-pointer formal-align-keep

# slot-pointer survivor of the hit window, which must be proved, and the same compare stuck at 0,
# a lost write that the miter must show
SLOT_POINTER := $(FORMAL)/slot_pointer
SLOT_POINTER_FILES := tests/formal/slot_pointer/miter.sv tests/formal/slot_pointer/initial_step.v \
	tests/formal/slot_pointer/slot_pointer.sby \
	rtl/trg_face_rotator.sv rtl/trg_crossing.sv rtl/trg_clock_gate.sv tb/sg13g2_slgcp_1.sv

formal-slot-pointer:
	rm -rf $(SLOT_POINTER)
	mkdir -p $(SLOT_POINTER)
	cp $(SLOT_POINTER_FILES) $(SLOT_POINTER)
	python3 tests/formal/slot_pointer/plant.py rtl/trg_hit_window.sv $(SLOT_POINTER)
	cd $(SLOT_POINTER) && sby -j $(FORMAL_JOBS) slot_pointer.sby survivor lost_write > sby.log 2>&1 || true
	@grep -h "summary: Elapsed clock\|failed assertion\|induction\.\|DONE" $(SLOT_POINTER)/sby.log || true
	@grep -q '^PASS ' $(SLOT_POINTER)/slot_pointer_survivor/status || { echo "formal-slot-pointer: survivor not proved"; exit 1; }
	@grep -q '^FAIL ' $(SLOT_POINTER)/slot_pointer_lost_write/status || { echo "formal-slot-pointer: lost write not seen"; exit 1; }
	@test -n "$$(find $(SLOT_POINTER)/slot_pointer_lost_write/engine_0 -name '*.vcd')" || { echo "formal-slot-pointer: lost write has no counterexample"; exit 1; }
	@grep -q 'lost_write.*failed assertion .* at miter.sv' $(SLOT_POINTER)/sby.log || { echo "formal-slot-pointer: lost write fails no compare"; exit 1; }
	@echo "formal-slot-pointer: survivor proved, lost write fails with a counterexample"

# top survivor 98 (stream 2's keep without its valid and enable), which must be proved, and the same keep stuck
# at 1, which must fail
ALIGN_KEEP := $(FORMAL)/align_keep
ALIGN_KEEP_RTL ?= rtl
ALIGN_KEEP_FILES := tests/formal/align_keep/keep.sv tests/formal/align_keep/keep.sby $(ALIGN_KEEP_RTL)/trg_clock_gate.sv \
	tb/sg13g2_slgcp_1.sv

formal-align-keep:
	rm -rf $(ALIGN_KEEP)
	mkdir -p $(ALIGN_KEEP)
	cp $(ALIGN_KEEP_FILES) $(ALIGN_KEEP)
	python3 tests/formal/align_keep/plant.py $(ALIGN_KEEP_RTL)/trg_align_control.sv $(ALIGN_KEEP)
	cd $(ALIGN_KEEP) && sby -j $(FORMAL_JOBS) keep.sby survivor control > sby.log 2>&1 || true
	@grep -h "summary: Elapsed clock\|DONE" $(ALIGN_KEEP)/sby.log || true
	@grep -q '^PASS ' $(ALIGN_KEEP)/keep_survivor/status || { echo "formal-align-keep: survivor not proved"; exit 1; }
	@grep -q '^FAIL ' $(ALIGN_KEEP)/keep_control/status || { echo "formal-align-keep: stuck keep not seen"; exit 1; }
	@test -n "$$(find $(ALIGN_KEEP)/keep_control/engine_0 -name '*.vcd')" || { echo "formal-align-keep: stuck keep has no counterexample"; exit 1; }
	@echo "formal-align-keep: survivor proved, stuck keep fails with a counterexample"

# Release 2.0's restructured late cones of the join fix against the join-fixed RTL before them, for an
# RTL folder of release 2.0 (RESTRUCTURE_RTL); release 2.1's aligner is a later design, so this is no
# part of make formal or CI. the aligner and
# the fifo by a combinational equivalence with registers matched, which must fail with either swapped
# mux, and the stream control by a sequential miter from reset, which must fail with its value arms
# swapped.
RESTRUCTURE := $(FORMAL)/eco_restructure
RESTRUCTURE_RTL ?= rtl
RESTRUCTURE_TESTS := tests/formal/eco_restructure
RESTRUCTURE_FILES := $(RESTRUCTURE_TESTS)/equivalence.ys $(RESTRUCTURE_TESTS)/fifo_set.sv \
	$(RESTRUCTURE_TESTS)/gate_cell.sv $(RESTRUCTURE_RTL)/trg_skid.sv $(RESTRUCTURE_RTL)/trg_clock_gate.sv
RESTRUCTURE_CONTROL_FILES := $(RESTRUCTURE_TESTS)/miter.sv $(RESTRUCTURE_TESTS)/control.sby \
	$(RESTRUCTURE_RTL)/trg_clock_gate.sv tb/sg13g2_slgcp_1.sv

formal-eco-restructure:
	rm -rf $(RESTRUCTURE)
	python3 $(RESTRUCTURE_TESTS)/variants.py $(RESTRUCTURE_RTL) $(RESTRUCTURE_TESTS)/reference $(RESTRUCTURE)
	cp $(RESTRUCTURE_FILES) $(RESTRUCTURE)/equivalence
	cp $(RESTRUCTURE_FILES) $(RESTRUCTURE)/equivalence_aligner_swapped
	cp $(RESTRUCTURE_FILES) $(RESTRUCTURE)/equivalence_fifo_swapped
	cp $(RESTRUCTURE_CONTROL_FILES) $(RESTRUCTURE)/control
	cd $(RESTRUCTURE)/equivalence && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(RESTRUCTURE)/equivalence_aligner_swapped && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(RESTRUCTURE)/equivalence_fifo_swapped && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(RESTRUCTURE)/control && sby -j $(FORMAL_JOBS) control.sby proof swapped > sby.log 2>&1 || true
	@grep -h "proven and\|Found a total" $(RESTRUCTURE)/equivalence*/yosys.log || true
	@grep -h "summary: Elapsed clock\|failed assertion\|induction successful\|DONE" $(RESTRUCTURE)/control/sby.log || true
	@test "$$(cat $(RESTRUCTURE)/equivalence/exit_code)" = 0 || { echo "formal-eco-restructure: aligner or fifo not proved"; exit 1; }
	@test "$$(grep -c 'Equivalence successfully proven' $(RESTRUCTURE)/equivalence/yosys.log)" = 2 || { echo "formal-eco-restructure: aligner or fifo not proved"; exit 1; }
	@grep -q "Unproven .* .spill_count_gold" $(RESTRUCTURE)/equivalence_aligner_swapped/yosys.log || { echo "formal-eco-restructure: swapped aligner mux not seen"; exit 1; }
	@grep -q "Unproven .* .u_[a-z]*.count_gold" $(RESTRUCTURE)/equivalence_fifo_swapped/yosys.log || { echo "formal-eco-restructure: swapped fifo mux not seen"; exit 1; }
	@grep -q '^PASS ' $(RESTRUCTURE)/control/control_proof/status || { echo "formal-eco-restructure: stream control not proved"; exit 1; }
	@grep -q '^FAIL ' $(RESTRUCTURE)/control/control_swapped/status || { echo "formal-eco-restructure: swapped value arms not seen"; exit 1; }
	@test -n "$$(find $(RESTRUCTURE)/control/control_swapped/engine_0 -name '*.vcd')" || { echo "formal-eco-restructure: swapped value arms have no counterexample"; exit 1; }
	@grep -q 'swapped.*failed assertion .* at miter.sv' $(RESTRUCTURE)/control/sby.log || { echo "formal-eco-restructure: swapped value arms fail no compare"; exit 1; }
	@echo "formal-eco-restructure: aligner, fifo and stream control proved, each swapped mux fails"
