import argparse
import re
import sys


def fail(message):
    print(f"functional_copy: {message}", file=sys.stderr)
    sys.exit(1)


def skip_identifier(text, position):
    if text[position] == "\\":
        while position < len(text) and not text[position].isspace():
            position += 1
    return position


def closing_parenthesis(text, opening):
    depth = 0
    position = opening
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_identifier(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    fail("unbalanced parentheses")


def module_span(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.MULTILINE)
    if not match:
        fail(f"no module {name}")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {name} has no end")
    return match.start(), end


def remove_output(body, top, port):
    header = re.search(rf"module\s+{re.escape(top)}\s*\(", body)
    close = closing_parenthesis(body, header.end() - 1)
    ports = [entry.strip() for entry in body[header.end():close].split(",")]
    if port not in ports:
        fail(f"{top} has no port {port}")
    kept = ", ".join(entry for entry in ports if entry != port)
    body = body[:header.end()] + kept + body[close:]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
    declarations = declaration.findall(body)
    if len(declarations) != 1:
        fail(f"{len(declarations)} output declarations of {port}")
    wire = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", body, re.MULTILINE)
    if wire:
        return declaration.sub("", body)
    return declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};", body)


def box_input_width(boxes, box, pin):
    start, end = module_span(boxes, box)
    match = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", boxes[start:end], re.MULTILINE)
    if not match:
        fail(f"box {box} has no input {pin}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def tie_box_input(body, box, pin, width):
    instance = re.compile(rf"^\s*{re.escape(box)}\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(body):
        if match.start() < position:
            continue
        close = closing_parenthesis(body, match.end() - 1)
        connections = body[match.end():close]
        connection = re.search(rf"\.{re.escape(pin)}\s*\(", connections)
        if not connection:
            fail(f"{box} {match.group(1)} has no pin {pin}")
        pin_close = closing_parenthesis(connections, connection.end() - 1)
        connections = f"{connections[:connection.end()]}{width}'b{'0' * width}{connections[pin_close:]}"
        pieces.append(body[position:match.end()])
        pieces.append(connections)
        position = close
        count += 1
    if count == 0:
        fail(f"no instance of {box}")
    pieces.append(body[position:])
    print(f"functional_copy: {pin} of {count} instances of {box} tied low")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-box-input", action="append", default=[], metavar="BOX/PIN")
    parser.add_argument("--boxes", help="Verilog file that declares the boxes")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    start, end = module_span(text, arguments.top)
    body = text[start:end]

    for port in arguments.remove_output:
        body = remove_output(body, arguments.top, port)
        print(f"functional_copy: output {port} removed from {arguments.top}")

    if arguments.tie_box_input:
        if not arguments.boxes:
            fail("--tie-box-input needs --boxes")
        with open(arguments.boxes) as source:
            boxes = source.read()
        for entry in arguments.tie_box_input:
            box, pin = entry.split("/")
            body = tie_box_input(body, box, pin, box_input_width(boxes, box, pin))

    with open(arguments.output, "w") as target:
        target.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
