#!/usr/bin/env python3
"""Mutants drawn from the lines that a grade's own patches add to its RTL, each of which its bench must catch."""

import argparse
import concurrent.futures
import os
import re
import shutil
import sys
import time

from eco_mutants import ROOT, build_bench, design_fields, run_once

DESIGN = "designs/pkd_f140.json"
PATCHED = "build/pkd_f140/rtl"
PATCHES = ["f140/rtl.patch", "f140/interp.patch"]

# Every mutant is compiled into one copy of the RTL behind a test of this variable, which the +mutant plusarg
# sets, so that the bench is built once and not once a mutant.
SELECT = "mutant_number"
SELECT_DECLARATION = [
    f"    int unsigned {SELECT};\n",
    f'    initial if (!$value$plusargs("mutant=%d", {SELECT})) {SELECT} = 0;\n',
]

# Mutants with no effect at the ports in any run, as patterns of (file, line, change) and the reason. Each is still
# run, and one that is caught fails the check, because the reason is then wrong.
STAGE_RESET = ("A stage register loads on its stage's gated clock as a token enters, and the next stage reads it "
               "only behind that token, so its reset value never reaches a port")
EQUIVALENT = [
    ("pkd_interp.sv", r"\w+_1[12] +<= \d+'[bd]0;", r"reset dropped|\d+'[bd]0 to \d+'[bd]\d+", STAGE_RESET),
    ("pkd_table.sv", r"\w+ +<= \d+'s?d0;", r"reset dropped|\d+'s?d0 to \d+'s?d\d+", STAGE_RESET),
    ("pkd_list.sv", r"insert_bank <= 1'b0;", r"reset dropped|1'b0 to 1'b1",
     "insert_bank loads in every cycle beside insert_valid, which resets, and the banks use it only behind "
     "insert_valid"),
    ("pkd_interp.sv", r"assign (range|doppler)_low_part += \{19\{.*", r".* && to \|\|",
     "At a peak the offset is at most one bin, so a quotient with bit 7 set has bits 6:0 clear, and a zero "
     "curvature comes only with a zero difference, so the low part is zero under either mask"),
    ("pkd_interp.sv", r"assign range_(high_part|magnitude) += range_flat \? \d+'d0", r"\d+'d0 to \d+'d\d+",
     "The centre of a peak is above the cell over it, so the range curvature is never zero and range_flat is set "
     "only for end-of-frame tokens, whose data is not used"),
]

# operators, their precedence and their mutants
PRECEDENCE = {"*": 11, "/": 11, "%": 11, "+": 10, "-": 10, "<<": 9, ">>": 9, ">>>": 9, "<<<": 9,
              "<": 8, "<=": 8, ">": 8, ">=": 8, "==": 7, "!=": 7, "&": 6, "^": 5, "|": 4, "&&": 3, "||": 2,
              "?": 1, ":": 1}
SWAPS = {"&&": "||", "||": "&&", "&": "|", "|": "&", "^": "|", "==": "!=", "!=": "==", ">=": ">", ">": ">=",
         "<": "<=", "<=": "<", "+": "-", "-": "+"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d+'[sS]?[bBdDhH][0-9a-fA-F_]+|'[01]|\d+)
  | (?P<name>\$?[A-Za-z_][\w$]*(?:\.[A-Za-z_]\w*)*)
  | (?P<op>>>>|<<<|>>|<<|<=|>=|==|!=|&&|\|\||\+:|-:|[-+*/%&|^~!?:()\[\]{},;=.@#'<>])
""", re.X)
OPENERS = {"(": ")", "{": "}", "[": "]"}
CLOSERS = {")": "(", "}": "{", "]": "["}
SKIPPED = {"logic", "input", "output", "module", "endmodule", "function", "endfunction", "for", "always_ff",
           "always_comb", "end", "begin", "typedef", "localparam", "parameter", "genvar", "endcase", "case",
           "default", "initial"}


class Token:
    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end

    def ends_operand(self):
        return self.kind in ("name", "number") or self.text in (")", "]", "}")


class Mutant:
    def __init__(self, file, line, code, start, end, replacement, change, statement=False):
        self.file, self.line, self.code = file, line, code
        self.start, self.end, self.replacement = start, end, replacement
        self.change, self.statement = change, statement
        self.number = 0

    def label(self):
        return f"{self.file}:{self.line} {self.change} in '{self.code.strip()}'"


def tokens_of(code):
    tokens = []
    position = 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if not match:
            raise RuntimeError(f"cannot read {code[position:]!r}")
        if match.lastgroup != "space":
            tokens.append(Token(match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def group_end(tokens, index, stop):
    """Index after the group opened at tokens[index], or None when it does not close before stop."""
    depth = []
    for position in range(index, stop):
        text = tokens[position].text
        if text in OPENERS:
            depth.append(text)
        elif text in CLOSERS:
            if not depth or depth.pop() != CLOSERS[text]:
                return None
            if not depth:
                return position + 1
    return None


def group_start(tokens, index, stop):
    """Index of the opener of the group closed at tokens[index], or None when it opens before stop."""
    depth = []
    for position in range(index, stop - 1, -1):
        text = tokens[position].text
        if text in CLOSERS:
            depth.append(text)
        elif text in OPENERS:
            if not depth or CLOSERS[depth.pop()] != text:
                return None
            if not depth:
                return position
    return None


def primary_forward(tokens, index, stop):
    """(end, unary) of the primary that starts at tokens[index], unary prefixes included."""
    unary = 0
    while index < stop and tokens[index].text in ("!", "~"):
        index += 1
        unary += 1
    if index >= stop:
        return None
    token = tokens[index]
    if token.kind == "number" and index + 1 < stop and tokens[index + 1].text == "'":
        end = group_end(tokens, index + 2, stop) if index + 2 < stop else None
    elif token.kind == "name" and index + 1 < stop and tokens[index + 1].text == "(":
        end = group_end(tokens, index + 1, stop)
    elif token.kind in ("name", "number"):
        end = index + 1
    elif token.text in ("(", "{"):
        end = group_end(tokens, index, stop)
    else:
        return None
    while end is not None and end < stop and tokens[end].text == "[":
        end = group_end(tokens, end, stop)
    return None if end is None else (end, unary)


def primary_backward(tokens, index, stop):
    """Index of the first token of the primary that ends at tokens[index], unary prefixes included."""
    while index >= stop and tokens[index].text == "]":
        index = group_start(tokens, index, stop)
        if index is None:
            return None
        index -= 1
    if index < stop:
        return None
    token = tokens[index]
    if token.text in (")", "}"):
        index = group_start(tokens, index, stop)
        if index is None:
            return None
        if index - 1 >= stop and tokens[index - 1].kind == "name" and tokens[index].text == "(":
            index -= 1
        elif index - 2 >= stop and tokens[index - 1].text == "'" and tokens[index - 2].kind == "number":
            index -= 2
    elif token.kind not in ("name", "number"):
        return None
    while index - 1 >= stop and tokens[index - 1].text in ("!", "~"):
        index -= 1
    return index


def binary_at(tokens, index, start):
    """Whether tokens[index] is a binary operator, judging by the token before it."""
    return index > start and tokens[index - 1].ends_operand() and tokens[index].text in PRECEDENCE


def expression_span(tokens, continued):
    """(first, stop, kind) of the expression part of a line, or None for a line that holds none."""
    texts = [token.text for token in tokens]
    if texts and continued:
        return 0, len(tokens) - (texts[-1] == ";"), "expression"
    if not texts or texts[0] in SKIPPED and "if" not in texts:
        return None
    if "if" in texts:
        opener = texts.index("if") + 1
        closer = group_end(tokens, opener, len(tokens))
        return (opener + 1, closer - 1, "condition") if closer else None
    if texts[0] == "return":
        return 1, len(tokens) - (texts[-1] == ";"), "expression"
    if texts[0] == "." and len(tokens) > 2 and texts[2] == "(":
        closer = group_end(tokens, 2, len(tokens))
        return (3, closer - 1, "expression") if closer else None
    for index, text in enumerate(texts):
        if text in ("<=", "="):
            depth = sum(1 if t in OPENERS else -1 if t in CLOSERS else 0 for t in texts[:index])
            if depth:
                continue
            kind = "register" if text == "<=" else "expression"
            return index + 1, len(tokens) - (texts[-1] == ";"), kind
    if texts[0] in PRECEDENCE or texts[0] in ("(", "{"):
        return 0, len(tokens) - (texts[-1] == ";"), "expression"
    return None


def sized_change(text):
    """The constant with its highest set bit cleared, or with its top bit set when it is zero."""
    if text in ("'0", "'1"):
        return "'1" if text == "'0" else "'0"
    width, rest = text.split("'", 1)
    signed = rest[0] in "sS"
    base = rest[1 if signed else 0].lower()
    value = int(rest[2 if signed else 1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
    width = int(width)
    changed = 1 << (width - 1) if value == 0 else value & ~(1 << (value.bit_length() - 1))
    digits = format(changed, "b").zfill(width) if base == "b" else format(changed, "x" if base == "h" else "d")
    return f"{width}'{'s' if signed else ''}{base}{digits}"


def select_change(tokens, first, end):
    """The primary with its one integer select moved by a bit, or None."""
    selects = [index for index in range(first, end) if tokens[index].text == "["]
    if len(selects) != 1 or selects[0] != first + 1 or tokens[first].kind != "name":
        return None
    inner = [token.text for token in tokens[selects[0] + 1:end - 1]]
    if len(inner) == 1 and inner[0].isdigit():
        bit = int(inner[0])
        return f"[{bit - 1 if bit else bit + 1}]"
    if len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
        high, low = int(inner[0]), int(inner[2])
        step = -1 if low else 1
        return f"[{high + step}:{low + step}]"
    return None


def mutants_of_line(file, line, code, reset_branch, continued):
    tokens = tokens_of(code)
    span = expression_span(tokens, continued)
    if span is None:
        return []
    first, stop, kind = span
    if first >= stop:
        return []
    mutants = []

    def text(start, end):
        return code[tokens[start].start:tokens[end - 1].end]

    def add(start, end, replacement, change):
        mutants.append(Mutant(file, line, code, tokens[start].start, tokens[end - 1].end, replacement, change))

    if kind == "register":
        change = "reset dropped" if reset_branch else f"{text(0, first - 1)} holds"
        mutants.append(Mutant(file, line, code, tokens[0].start, tokens[-1].end, None, change, statement=True))
    if kind == "condition":
        add(first, stop, f"!({text(first, stop)})", f"if ({text(first, stop)}) inverted")

    for index in range(first, stop):
        token = tokens[index]

        # operator swapped, where both operands and the precedence around them are on this line
        if binary_at(tokens, index, first) and token.text in SWAPS:
            left = primary_backward(tokens, index - 1, first)
            right = primary_forward(tokens, index + 1, stop)
            if left is not None and right is not None:
                before = tokens[left - 1].text if left > first else None
                after = tokens[right[0]].text if right[0] < stop else None
                inner = PRECEDENCE[token.text]
                left_free = before is None or before in ("(", "{", ",", "?", ":") or (
                    binary_at(tokens, left - 1, first) and PRECEDENCE[before] < inner)
                right_free = after is None or after in (")", "}", ",", "?", ":", ";") or (
                    after in PRECEDENCE and PRECEDENCE[after] <= inner)
                if left_free and right_free:
                    swapped = text(left, index) + f" {SWAPS[token.text]} " + text(index + 1, right[0])
                    add(left, right[0], swapped, f"'{text(left, right[0])}' {token.text} to {SWAPS[token.text]}")

        # ternary condition inverted
        if token.text == "?":
            condition = primary_backward(tokens, index - 1, first)
            if condition is not None and tokens[condition].text not in ("!", "~"):
                add(condition, index, f"!{text(condition, index)}", f"'{text(condition, index)} ?' inverted")

        # unary inversion dropped
        if token.text in ("!", "~") and not (index > first and tokens[index - 1].ends_operand()):
            whole = primary_forward(tokens, first, stop)
            if kind != "condition" or index != first or whole is None or whole[0] != stop:
                operand = primary_forward(tokens, index + 1, stop)
                if operand is not None and operand[1] == 0:
                    add(index, operand[0], text(index + 1, operand[0]),
                        f"'{text(index, operand[0])}' without {token.text}")

        # reduction swapped, where the line does not go on from an operand above
        if token.text in ("|", "&") and (tokens[index - 1].text in ("(", "{", ",", "?", ":", "=", "<=")
                                         if index > first else first > 0):
            operand = primary_forward(tokens, index + 1, stop)
            if operand is not None:
                other = "&" if token.text == "|" else "|"
                add(index, operand[0], other + text(index + 1, operand[0]),
                    f"'{text(index, operand[0])}' reduced with {other}")

        # constant changed
        if token.kind == "number" and "'" in token.text and not (
                index + 1 < stop and tokens[index + 1].text == "'"):
            changed = sized_change(token.text)
            add(index, index + 1, changed, f"{token.text} to {changed}")

        # select moved
        if token.kind == "name" and not (index > first and tokens[index - 1].text == "."):
            operand = primary_forward(tokens, index, stop)
            if operand is not None:
                changed = select_change(tokens, index, operand[0])
                if changed:
                    add(index, operand[0], token.text + changed, f"'{text(index, operand[0])}' to {changed}")
    return mutants


def reset_branches(lines):
    """For each line, whether it sits in the reset branch of an always_ff."""
    flags = []
    for number, line in enumerate(lines):
        indent = len(line) - len(line.lstrip())
        enclosing = next((above for above in reversed(lines[:number])
                          if above.strip() and len(above) - len(above.lstrip()) < indent), "")
        flags.append(bool(re.match(r"\s*if \(!rst_n", enclosing)))
    return flags


def added_lines(patch):
    """(file, line in the patched file, text) of each line that the patch adds."""
    added = []
    file = None
    number = 0
    with open(os.path.join(ROOT, patch)) as handle:
        for line in handle:
            if line.startswith("+++ "):
                file = os.path.basename(line.split()[1])
            elif line.startswith("@@ "):
                number = int(re.match(r"@@ -\S+ \+(\d+)", line).group(1))
            elif line.startswith("+"):
                added.append((file, number, line[1:].rstrip("\n")))
                number += 1
            elif line.startswith(" "):
                number += 1
    return added


def draw(patched, patches):
    """Every mutant of the added lines, numbered from 1, and the patched sources by file."""
    sources = {}
    resets = {}
    mutants = []
    for patch in patches:
        for file, number, text in added_lines(patch):
            if file not in sources:
                with open(os.path.join(ROOT, patched, file)) as handle:
                    sources[file] = handle.readlines()
                resets[file] = reset_branches(sources[file])
            lines = sources[file]
            if number > len(lines) or lines[number - 1].rstrip("\n") != text:
                raise RuntimeError(f"{patch}: line {number} of {file} is not the patch's {text.strip()!r}")
            code = text.split("//")[0].rstrip()
            above = next((line.split("//")[0].strip() for line in reversed(lines[:number - 1])
                          if line.split("//")[0].strip()), "")
            continued = above.endswith(("=", "?", ":", "&", "|", "+", "-", "*", "(", "{", ","))
            if code.strip():
                mutants += mutants_of_line(file, number, code, resets[file][number - 1], continued)
    for number, mutant in enumerate(mutants, 1):
        mutant.number = number
    return mutants, sources


def render(code, mutants, start, end):
    """The code from start to end with every mutant inside as a choice on the select variable."""
    text = []
    position = start
    index = 0
    while index < len(mutants):
        mutant = mutants[index]
        inner = [other for other in mutants[index + 1:] if other.start < mutant.end]
        if any(other.end > mutant.end for other in inner):
            raise RuntimeError(f"{mutant.label()} overlaps another mutant of its line")
        text.append(code[position:mutant.start])
        original = render(code, inner, mutant.start, mutant.end)
        text.append(f"(({SELECT} == {mutant.number}) ? ({mutant.replacement}) : ({original}))")
        position = mutant.end
        index += 1 + len(inner)
    text.append(code[position:end])
    return "".join(text)


def write_schema(work, mutants, sources):
    """The patched RTL with every mutant inside, in work/rtl."""
    rtl = os.path.join(work, "rtl")
    os.makedirs(rtl, exist_ok=True)
    by_line = {}
    for mutant in mutants:
        by_line.setdefault((mutant.file, mutant.line), []).append(mutant)
    for file, lines in sources.items():
        lines = list(lines)
        for (name, number), group in by_line.items():
            if name != file:
                continue
            code = group[0].code
            statements = [mutant for mutant in group if mutant.statement]
            choices = sorted((mutant for mutant in group if not mutant.statement), key=lambda m: (m.start, -m.end))
            rendered = render(code, choices, 0, len(code))
            indent = len(rendered) - len(rendered.lstrip())
            for mutant in statements:
                rendered = f"{rendered[:indent]}if ({SELECT} != {mutant.number}) {rendered[indent:].lstrip()}"
            lines[number - 1] = rendered + "\n"
        header = next(number for number, line in enumerate(lines) if line.strip() == ");")
        lines[header + 1:header + 1] = SELECT_DECLARATION
        with open(os.path.join(rtl, file), "w") as handle:
            handle.writelines(lines)
    return rtl


def plain(mutant):
    """The mutated line as it would be written by hand."""
    if mutant.statement:
        return mutant.code[:mutant.start] + "// " + mutant.code[mutant.start:].lstrip()
    return mutant.code[:mutant.start] + mutant.replacement + mutant.code[mutant.end:]


def judge(binary, work, number, runs, period, timeout):
    """(caught, text) of one mutant: the first run that fails, or every run passes."""
    for run in runs:
        label = run.lstrip("+").replace(" +", ",")
        failure = run_once(binary, run, period, os.path.join(work, "runs", f"{number}.{label}.log"),
                           extra=[f"+mutant={number}"], timeout=timeout)
        if failure:
            return True, failure
    return False, "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=DESIGN)
    parser.add_argument("--rtl", default=PATCHED, help="the grade's patched RTL")
    parser.add_argument("--patches", nargs="+", default=PATCHES, help="the grade's own patches, in order")
    parser.add_argument("--work", default="build/f140_mutants/check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=60, help="seconds a run may take before it counts as a hang")
    parser.add_argument("--list", action="store_true", help="print the drawn mutants and stop")
    parser.add_argument("--leave-out", nargs="+", default=[], metavar="RUN", help="runs to leave out, as a fault")
    args = parser.parse_args()

    if not os.path.isdir(os.path.join(ROOT, args.rtl)):
        print(f"FAIL  {args.rtl} is missing (make f140_rtl)")
        return 1
    try:
        mutants, sources = draw(args.rtl, args.patches)
    except (RuntimeError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if not mutants:
        print("FAIL  no mutant drawn from the patches")
        return 1
    if args.list:
        for mutant in mutants:
            print(f"{mutant.number:4} {mutant.label()}\n     {plain(mutant).strip()}")
        return 0

    equivalent = {}
    for file, code, change, reason in EQUIVALENT:
        matches = [mutant for mutant in mutants if mutant.file == file and re.fullmatch(code, mutant.code.strip())
                   and re.fullmatch(change, mutant.change)]
        if not matches:
            print(f"FAIL  no drawn mutant matches the equivalent {file} {code!r} {change!r}")
            return 1
        equivalent.update((mutant.number, reason) for mutant in matches)

    files, bench, period = design_fields(args.design)
    runs = [run for run in bench["plusargs"] if run not in args.leave_out]
    if len(runs) != len(bench["plusargs"]) - len(set(args.leave_out)):
        print(f"FAIL  {' '.join(args.leave_out)}: not every run to leave out is in {args.design}")
        return 1
    work = os.path.abspath(os.path.join(ROOT, args.work))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "runs"))

    # one build of the bench on every mutant at once
    started = time.time()
    rtl = write_schema(work, mutants, sources)
    design_sources = [os.path.join(rtl, os.path.basename(path)) if os.path.basename(path) in sources
                      else os.path.join(ROOT, args.rtl, os.path.basename(path)) for path in files]
    binary = build_bench(design_sources, bench, os.path.join(work, "obj"), os.path.join(work, "build.log"))
    if binary is None:
        print(f"FAIL  the bench does not build on the mutants, see {os.path.join(work, 'build.log')}")
        return 1
    built = time.time()

    caught, text = judge(binary, work, 0, bench["plusargs"], period, args.timeout)
    if caught:
        print(f"FAIL  a run fails with no mutant on ({text})")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        jobs = {mutant.number: pool.submit(judge, binary, work, mutant.number, runs, period, args.timeout)
                for mutant in mutants}
        verdicts = {number: job.result() for number, job in jobs.items()}

    survivors = []
    wrong = []
    for mutant in mutants:
        caught, text = verdicts[mutant.number]
        if mutant.number in equivalent:
            word = "CAUGHT" if caught else "EQUIVALENT"
            if caught:
                wrong.append(mutant.number)
            text = text if caught else equivalent[mutant.number]
        else:
            word = "CAUGHT" if caught else "SURVIVED"
            if not caught:
                survivors.append(mutant.number)
        print(f"{word:10} {mutant.number:4} {mutant.label()}: {text}")

    total = len(mutants) - len(equivalent)
    name = os.path.splitext(os.path.basename(args.design))[0].upper()
    timing = f"build {built - started:.0f} s, runs {time.time() - built:.0f} s at {min(args.jobs, 4)} jobs"
    if wrong:
        print(f"{name}_MUTANTS FAIL: listed as equivalent but caught: {' '.join(map(str, wrong))}")
        return 1
    if survivors:
        print(f"{name}_MUTANTS FAIL: {total - len(survivors)} of {total} caught, {len(equivalent)} equivalent, "
              f"survivors {' '.join(map(str, survivors))} ({timing})")
        return 1
    print(f"{name}_MUTANTS PASS: {total} of {total} caught, {len(equivalent)} equivalent ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
