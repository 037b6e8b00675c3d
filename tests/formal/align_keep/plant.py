"""Write the stream control as sign-off's survivor 98 and as a control mutant, for the property check.

Usage: python3 plant.py RTL_FILE OUT_DIR
"""
import pathlib
import re
import sys

KEEP = "assign keep[s] = port_valid[s] & enabled[s] & (joined[s] | joining[s]);"

VARIANTS = {
    # survivor 98: stream 2 keeps a word without its valid and enable
    "survivor": "assign keep[s] = ((s == 2) | (port_valid[s] & enabled[s])) & (joined[s] | joining[s]);",
    # control: stream 2 keeps every word
    "control": "assign keep[s] = (s == 2) | (port_valid[s] & enabled[s] & (joined[s] | joining[s]));",
}


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    header = "module trg_align_control ("
    if source.count(header) != 1 or source.count(KEEP) != 1:
        sys.exit("plant: the stream control no longer has exactly one module header and keep assignment")

    # the check's single copy stands for the original only while keep is an output that nothing inside reads
    if len(re.findall(r"\bkeep\b", source)) != 2:
        sys.exit("plant: the stream control reads keep, so the check no longer stands for the original")
    for name, keep in VARIANTS.items():
        text = source.replace(header, "module trg_align_control_changed (", 1).replace(KEEP, keep, 1)
        (out / f"align_control_{name}.sv").write_text(text)
    print(f"plant: survivor and control copies of {sys.argv[1]} in {out}")


if __name__ == "__main__":
    main()
