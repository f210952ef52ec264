#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# constraint commands that a hand-off sdc may hold
CONSTRAINTS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_clock_sense", "set_sense", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "group_path", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_fanout_load", "set_port_fanout_number", "set_max_transition",
    "set_max_capacitance", "set_min_capacitance", "set_max_fanout", "set_max_time_borrow", "set_min_pulse_width",
    "set_clock_gating_check", "set_data_check", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_max_area",
}

# object queries, which may stand only in brackets
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

# commands that read, load or run something from outside the file
OUTSIDE = {"source", "open", "exec", "load", "package", "glob", "file", "eval", "uplevel", "namespace", "interp",
           "socket", "cd", "pwd", "fconfigure", "gets", "read", "auto_load", "unknown"}
HELPER = {"at_mean_arrival", "mean_clock_arrival"}

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
NAME_CHARS = re.compile(r"[A-Za-z0-9_]|::")

# set_input_delay and set_output_delay
DELAY_FLAGS = {"-rise", "-fall", "-max", "-min", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
DELAY_VALUES = {"-clock", "-reference_pin"}


class ParseError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Word:
    """One word of a command: its literal text and the substitutions in it."""

    def __init__(self, line, braced=False, expanded=False):
        self.line = line
        self.braced = braced
        self.expanded = expanded
        self.text = ""
        self.variables = []
        self.commands = []

    def literal(self):
        return not self.variables and not self.commands and not self.expanded


class Command:
    def __init__(self, line, words):
        self.line = line
        self.words = words


class Parser:
    def __init__(self, text):
        self.text = text
        self.at = 0
        self.line = 1

    def peek(self, offset=0):
        index = self.at + offset
        return self.text[index] if index < len(self.text) else ""

    def advance(self, count=1):
        for _ in range(count):
            if self.text[self.at] == "\n":
                self.line += 1
            self.at += 1

    def script(self, nested=False):
        start = self.line
        commands = []
        while True:
            self.skip_separators()
            char = self.peek()
            if char == "":
                if nested:
                    raise ParseError(start, "unbalanced '['")
                return commands
            if char == "]" and nested:
                self.advance()
                return commands
            if char == "#":
                self.comment()
                continue
            command = self.command(nested)
            if command.words:
                commands.append(command)

    def skip_separators(self):
        while True:
            char = self.peek()
            if char in (" ", "\t", "\r", "\n", ";"):
                self.advance()
            elif char == "\\" and self.peek(1) == "\n":
                self.advance(2)
            else:
                return

    def comment(self):
        start = self.line
        while self.peek() not in ("", "\n"):
            if self.peek() == "\\":
                if self.peek(1) == "\n":
                    raise ParseError(start, "comment continued onto the next line by a backslash")
                self.advance()
            self.advance()

    def command(self, nested):
        line = self.line
        words = []
        while True:
            while self.peek() in (" ", "\t", "\r") or (self.peek() == "\\" and self.peek(1) == "\n"):
                self.advance(2 if self.peek() == "\\" else 1)
            char = self.peek()
            if char in ("", "\n", ";") or (char == "]" and nested):
                return Command(line, words)
            words.append(self.word(nested))

    def word(self, nested):
        expanded = False
        if self.text.startswith("{*}", self.at) and self.peek(3) not in ("", " ", "\t", "\n", ";"):
            self.advance(3)
            expanded = True
        char = self.peek()
        if char == "{":
            word = self.braced(expanded)
        elif char == '"':
            word = Word(self.line, expanded=expanded)
            self.advance()
            self.substituted(word, nested, quoted=True)
        else:
            word = Word(self.line, expanded=expanded)
            self.substituted(word, nested, quoted=False)
        if not self.peek() in ("", " ", "\t", "\r", "\n", ";") and not (self.peek() == "]" and nested) \
                and not (self.peek() == "\\" and self.peek(1) == "\n"):
            raise ParseError(self.line, f"extra characters after a closing {'brace' if word.braced else 'quote'}")
        return word

    def braced(self, expanded):
        word = Word(self.line, braced=True, expanded=expanded)
        start = self.line
        depth = 0
        while True:
            char = self.peek()
            if char == "":
                raise ParseError(start, "unbalanced '{'")
            if char == "\\":
                word.text += self.text[self.at:self.at + 2]
                self.advance(2 if self.peek(1) else 1)
                continue
            self.advance()
            if char == "{":
                depth += 1
                if depth == 1:
                    continue
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return word
            word.text += char

    def substituted(self, word, nested, quoted):
        start = self.line
        while True:
            char = self.peek()
            if char == "":
                if quoted:
                    raise ParseError(start, "unbalanced '\"'")
                return
            if quoted and char == '"':
                self.advance()
                return
            if not quoted and (char in (" ", "\t", "\r", "\n", ";") or (char == "]" and nested)):
                return
            if char == "\\":
                if self.peek(1) == "\n" and not quoted:
                    return
                word.text += self.peek(1)
                self.advance(2 if self.peek(1) else 1)
            elif char == "[":
                self.advance()
                word.commands.extend(self.script(nested=True))
                word.text += "[]"
            elif char == "$" and (NAME_CHARS.match(self.text, self.at + 1) or self.peek(1) == "{"):
                self.advance()
                word.variables.append(self.variable())
            else:
                word.text += char
                self.advance()

    def variable(self):
        if self.peek() == "{":
            end = self.text.find("}", self.at)
            if end < 0:
                raise ParseError(self.line, "unbalanced '${'")
            name = self.text[self.at + 1:end]
            self.advance(end + 1 - self.at)
            return name
        found = re.compile(r"(?:[A-Za-z0-9_]|::)+").match(self.text, self.at)
        self.advance(found.end() - self.at)
        if self.peek() == "(":
            end = self.text.find(")", self.at)
            if end < 0:
                raise ParseError(self.line, "unbalanced '$name('")
            self.advance(end + 1 - self.at)
        return found.group(0)


def path_faults(word):
    """Absolute or parent paths among the elements of a literal word."""
    faults = []
    for element in word.text.split():
        element = element.strip("{}\"")
        if element.startswith(("/", "~")):
            faults.append(f"absolute path {element}")
        elif re.search(r"(^|/)\.\.(/|$)", element):
            faults.append(f"parent path {element}")
    return faults


def command_faults(command, nested):
    faults = []
    name_word = command.words[0]
    name = name_word.text if name_word.literal() else None
    if name is None:
        faults.append("a command name made by substitution")
    elif name in HELPER:
        faults.append(f"the helper's {name}")
    elif name in OUTSIDE or name.startswith(("read_", "write_")):
        faults.append(f"{name} reads, loads or runs something outside the file")
    elif nested and name not in QUERIES:
        faults.append(f"{name} in brackets, where only object queries may stand")
    elif not nested and name not in CONSTRAINTS:
        faults.append(f"{name} is no constraint command")

    for word in command.words:
        if word.expanded:
            faults.append("an argument expanded by {*}")
        faults.extend(f"Tcl variable ${variable} in place of a value" for variable in word.variables)
        faults.extend(path_faults(word))
        if word is not name_word and word.literal() and word.text.startswith("#"):
            faults.append("a '#' after the command, which the timer takes as an argument")
        for inner in word.commands:
            faults.extend(command_faults(inner, nested=True))

    if name in ("set_input_delay", "set_output_delay"):
        faults.extend(delay_faults(name, command.words[1:]))
    return faults


def delay_faults(name, words):
    faults = []
    positional = []
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        text = word.text if word.literal() else None
        if text is not None and text.startswith("-") and not NUMBER.fullmatch(text):
            if text in DELAY_VALUES:
                if index + 1 == len(words):
                    faults.append(f"{name} {text} without a value")
                    break
                options[text] = words[index + 1]
                index += 2
                continue
            if text not in DELAY_FLAGS:
                faults.append(f"{name} has an unknown option {text}")
            index += 1
            continue
        positional.append(word)
        index += 1

    if len(positional) != 2:
        faults.append(f"{name} needs a delay and a port list, not {len(positional)} values")
    elif not (positional[0].literal() and NUMBER.fullmatch(positional[0].text)):
        faults.append(f"{name} without a numeric delay")
    clock = options.get("-clock")
    if clock is None:
        faults.append(f"{name} without -clock")
    elif not clock.literal():
        queries = [inner.words[0].text for inner in clock.commands]
        if clock.variables or clock.expanded or queries != ["get_clocks"] or clock.text != "[]":
            faults.append(f"{name} -clock is not a clock name or a get_clocks query")
    return faults


def check(path):
    text = path.read_text()
    try:
        commands = Parser(text).script()
    except ParseError as error:
        return [f"line {error.line}: {error}"], 0
    faults = []
    for command in commands:
        faults.extend(f"line {command.line}: {fault}" for fault in command_faults(command, nested=False))
    if not commands:
        faults.append("no constraint in the file")
    return faults, len(commands)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    files = sorted(args.folder.glob("*.sdc"))
    if not files:
        print(f"FAIL hand-off constraints: no sdc file in {args.folder}")
        return 1
    failed = 0
    for path in files:
        faults, count = check(path)
        if faults:
            failed += 1
            shown = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
            print(f"FAIL {path.name}: {shown}")
        else:
            print(f"PASS {path.name}: {count} commands, every one a constraint on its own numbers")
    if failed:
        print(f"FAIL hand-off constraints: {failed} of {len(files)} files do not stand alone")
        return 1
    print(f"PASS hand-off constraints: {len(files)} files stand alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
