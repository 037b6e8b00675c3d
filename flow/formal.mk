FORMAL ?= build/formal

# one solver process for each task
FORMAL_JOBS := 2

.PHONY: formal formal-slot-pointer formal-align-keep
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
ALIGN_KEEP_FILES := tests/formal/align_keep/keep.sv tests/formal/align_keep/keep.sby rtl/trg_clock_gate.sv \
	tb/sg13g2_slgcp_1.sv

formal-align-keep:
	rm -rf $(ALIGN_KEEP)
	mkdir -p $(ALIGN_KEEP)
	cp $(ALIGN_KEEP_FILES) $(ALIGN_KEEP)
	python3 tests/formal/align_keep/plant.py rtl/trg_align_control.sv $(ALIGN_KEEP)
	cd $(ALIGN_KEEP) && sby -j $(FORMAL_JOBS) keep.sby survivor control > sby.log 2>&1 || true
	@grep -h "summary: Elapsed clock\|DONE" $(ALIGN_KEEP)/sby.log || true
	@grep -q '^PASS ' $(ALIGN_KEEP)/keep_survivor/status || { echo "formal-align-keep: survivor not proved"; exit 1; }
	@grep -q '^FAIL ' $(ALIGN_KEEP)/keep_control/status || { echo "formal-align-keep: stuck keep not seen"; exit 1; }
	@test -n "$$(find $(ALIGN_KEEP)/keep_control/engine_0 -name '*.vcd')" || { echo "formal-align-keep: stuck keep has no counterexample"; exit 1; }
	@echo "formal-align-keep: survivor proved, stuck keep fails with a counterexample"
