# next state of every register, gated clock and output, registers matched by name
read_slang --top trg_aligner --top fifo_set reference/trg_aligner.sv reference/trg_fifo.sv fifo_set.sv trg_skid.sv trg_clock_gate.sv gate_cell.sv
proc
async2sync
opt_clean
design -stash reference

read_slang --top trg_aligner --top fifo_set restructured/trg_aligner.sv restructured/trg_fifo.sv fifo_set.sv trg_skid.sv trg_clock_gate.sv gate_cell.sv
proc
async2sync
opt_clean
design -stash restructured

design -copy-from reference -as aligner_reference trg_aligner
design -copy-from reference -as fifo_reference fifo_set
design -copy-from restructured -as aligner_restructured trg_aligner
design -copy-from restructured -as fifo_restructured fifo_set

equiv_make aligner_reference aligner_restructured aligner_equiv
equiv_make fifo_reference fifo_restructured fifo_equiv
equiv_simple
equiv_status -assert
