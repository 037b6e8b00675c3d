"""Write the hit window's original and its slot-pointer mutants for the property check.

Usage: python3 plant.py RTL_FILE OUT_DIR
"""
import pathlib
import sys

COMPARE = "assign group_set = s4_set & (s4_pointer == 2'(k)) & (s4_channel[9:5] == 5'(g));"
SLOT = 2
GROUP = 3

# the fire and recent masks go out as ports, since the module's outputs see them only through the crossings
PROBE_PORTS = "  output logic [639:0] fire_probe,\n  output logic [399:0] recent_probe,\n"
PROBE_ASSIGNS = "  assign fire_probe = fire;\n  assign recent_probe = recent;\n\n"


def variant(source, name, compare):
    header = "module trg_hit_window ("
    ending = "endmodule"
    if source.count(header) != 1 or source.count(COMPARE) != 1 or source.count(ending) != 1:
        sys.exit(f"plant: {name}: the hit window no longer has exactly one module header, compare and end")
    text = source.replace(header, f"module {name} (\n{PROBE_PORTS.rstrip()}", 1)
    text = text.replace(ending, PROBE_ASSIGNS + ending, 1)
    return text.replace(COMPARE, compare, 1)


def stuck(value):
    forced = f"((k == {SLOT} && g == {GROUP}) ? 1'b{value} : (s4_pointer == 2'(k)))"
    return COMPARE.replace("(s4_pointer == 2'(k))", forced)


source = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

(out / "hit_window_original.sv").write_text(variant(source, "trg_hit_window_original", COMPARE))
for value in (1, 0):
    (out / f"hit_window_stuck_{value}.sv").write_text(variant(source, "trg_hit_window_mutant", stuck(value)))
print(f"plant: original and stuck-at-1 and stuck-at-0 copies of {sys.argv[1]} in {out}")
