"""Copy the restructured RTL and its reference into the proof folders, with one swapped mux each.

Usage: python3 variants.py RTL_DIR REFERENCE_DIR OUT_DIR
"""
import pathlib
import sys

# swapped mux inputs that each proof must reject
SWAPS = {
    "trg_aligner.sv": ("spill_count <= keep ? spill_count_kept : spill_count_discarded;",
                       "spill_count <= keep ? spill_count_discarded : spill_count_kept;"),
    "trg_fifo.sv": ("count <= push ? count_pushed : count_held;",
                    "count <= push ? count_held : count_pushed;"),
}
VALUE_SELECTED = "value <= port_tick[s];"
VALUE_OTHERWISE = "value <= join_next;"
HEADER = "module trg_align_control ("


def once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"variants: {name} no longer holds exactly one '{old}'")
    return text.replace(old, new, 1)


def main():
    rtl = pathlib.Path(sys.argv[1])
    reference = pathlib.Path(sys.argv[2])
    out = pathlib.Path(sys.argv[3])

    # combinational proof and its two swapped copies
    folders = {"equivalence": None, "equivalence_aligner_swapped": "trg_aligner.sv",
               "equivalence_fifo_swapped": "trg_fifo.sv"}
    for folder, swapped in folders.items():
        (out / folder / "reference").mkdir(parents=True, exist_ok=True)
        (out / folder / "restructured").mkdir(parents=True, exist_ok=True)
        for name in SWAPS:
            (out / folder / "reference" / name).write_text((reference / name).read_text())
            text = (rtl / name).read_text()
            if name == swapped:
                text = once(text, *SWAPS[name], name)
            (out / folder / "restructured" / name).write_text(text)

    # sequential miter: the reference renamed, the restructured copy and one with the value arms swapped
    control = out / "control"
    control.mkdir(parents=True, exist_ok=True)
    text = (reference / "trg_align_control.sv").read_text()
    (control / "align_control_reference.sv").write_text(
        once(text, HEADER, "module trg_align_control_reference (", "reference trg_align_control.sv"))
    text = (rtl / "trg_align_control.sv").read_text()
    (control / "align_control_restructured.sv").write_text(text)
    text = once(text, VALUE_SELECTED, "value <= @@;", "trg_align_control.sv")
    text = once(text, VALUE_OTHERWISE, VALUE_SELECTED, "trg_align_control.sv")
    (control / "align_control_swapped.sv").write_text(text.replace("value <= @@;", VALUE_OTHERWISE))
    print(f"variants: proof copies of {rtl} and {reference} in {out}")


if __name__ == "__main__":
    main()
