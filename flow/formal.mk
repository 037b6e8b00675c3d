FORMAL ?= build/formal

# one solver process for each task
FORMAL_JOBS := 2

.PHONY: formal formal-slot-pointer formal-align-keep formal-eco-restructure
formal: formal-slot-pointer formal-align-keep formal-eco-restructure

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

# The patch's restructured late cones against the join-fixed RTL before them: the aligner and the fifo
# by a combinational equivalence with registers matched, which must fail with either swapped mux,
# and the stream control by a sequential miter from reset, which must fail with its value arms
# swapped. The RTL is the patched copy, so make eco-source comes first.
ECO_RESTRUCTURE := $(FORMAL)/eco_restructure
ECO_RESTRUCTURE_RTL ?= build/eco/source/rtl
ECO_RESTRUCTURE_TESTS := tests/formal/eco_restructure
ECO_RESTRUCTURE_FILES := $(ECO_RESTRUCTURE_TESTS)/equivalence.ys $(ECO_RESTRUCTURE_TESTS)/fifo_set.sv \
	$(ECO_RESTRUCTURE_TESTS)/gate_cell.sv $(ECO_RESTRUCTURE_RTL)/trg_skid.sv $(ECO_RESTRUCTURE_RTL)/trg_clock_gate.sv
ECO_RESTRUCTURE_CONTROL_FILES := $(ECO_RESTRUCTURE_TESTS)/miter.sv $(ECO_RESTRUCTURE_TESTS)/control.sby \
	$(ECO_RESTRUCTURE_RTL)/trg_clock_gate.sv tb/sg13g2_slgcp_1.sv

formal-eco-restructure: $(if $(filter build/eco/source/rtl,$(ECO_RESTRUCTURE_RTL)),eco-source)
	rm -rf $(ECO_RESTRUCTURE)
	python3 $(ECO_RESTRUCTURE_TESTS)/variants.py $(ECO_RESTRUCTURE_RTL) $(ECO_RESTRUCTURE_TESTS)/reference $(ECO_RESTRUCTURE)
	cp $(ECO_RESTRUCTURE_FILES) $(ECO_RESTRUCTURE)/equivalence
	cp $(ECO_RESTRUCTURE_FILES) $(ECO_RESTRUCTURE)/equivalence_aligner_swapped
	cp $(ECO_RESTRUCTURE_FILES) $(ECO_RESTRUCTURE)/equivalence_fifo_swapped
	cp $(ECO_RESTRUCTURE_CONTROL_FILES) $(ECO_RESTRUCTURE)/control
	cd $(ECO_RESTRUCTURE)/equivalence && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(ECO_RESTRUCTURE)/equivalence_aligner_swapped && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(ECO_RESTRUCTURE)/equivalence_fifo_swapped && { timeout 600 yosys -q -l yosys.log equivalence.ys > /dev/null 2>&1; echo $$? > exit_code; }
	cd $(ECO_RESTRUCTURE)/control && sby -j $(FORMAL_JOBS) control.sby proof swapped > sby.log 2>&1 || true
	@grep -h "proven and\|Found a total" $(ECO_RESTRUCTURE)/equivalence*/yosys.log || true
	@grep -h "summary: Elapsed clock\|failed assertion\|induction successful\|DONE" $(ECO_RESTRUCTURE)/control/sby.log || true
	@test "$$(cat $(ECO_RESTRUCTURE)/equivalence/exit_code)" = 0 || { echo "formal-eco-restructure: aligner or fifo not proved"; exit 1; }
	@test "$$(grep -c 'Equivalence successfully proven' $(ECO_RESTRUCTURE)/equivalence/yosys.log)" = 2 || { echo "formal-eco-restructure: aligner or fifo not proved"; exit 1; }
	@grep -q "Unproven .* .spill_count_gold" $(ECO_RESTRUCTURE)/equivalence_aligner_swapped/yosys.log || { echo "formal-eco-restructure: swapped aligner mux not seen"; exit 1; }
	@grep -q "Unproven .* .u_[a-z]*.count_gold" $(ECO_RESTRUCTURE)/equivalence_fifo_swapped/yosys.log || { echo "formal-eco-restructure: swapped fifo mux not seen"; exit 1; }
	@grep -q '^PASS ' $(ECO_RESTRUCTURE)/control/control_proof/status || { echo "formal-eco-restructure: stream control not proved"; exit 1; }
	@grep -q '^FAIL ' $(ECO_RESTRUCTURE)/control/control_swapped/status || { echo "formal-eco-restructure: swapped value arms not seen"; exit 1; }
	@test -n "$$(find $(ECO_RESTRUCTURE)/control/control_swapped/engine_0 -name '*.vcd')" || { echo "formal-eco-restructure: swapped value arms have no counterexample"; exit 1; }
	@grep -q 'swapped.*failed assertion .* at miter.sv' $(ECO_RESTRUCTURE)/control/sby.log || { echo "formal-eco-restructure: swapped value arms fail no compare"; exit 1; }
	@echo "formal-eco-restructure: aligner, fifo and stream control proved, each swapped mux fails"
