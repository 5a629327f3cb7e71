#!/usr/bin/env python3
# ----------------------------------------------------------------------
# delay_assigns.py    RTL copies with a delay on every assign
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TIMESCALE = "`timescale 1ns/1ps\n"

TOKEN = re.compile(r"""
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d*'[01xXzZ] | \d[\d_]*(\.\d+)?(fs|ps|ns|us|ms|s)? )
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]* | \$[A-Za-z_][A-Za-z0-9_$]* | \\\S+ )
  | (?P<macro>`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\*\*|::|\+:|-:|->|[-+*/%&|^~!?:=<>@#.,;'(){}\[\]])
""", re.X)

OPENING = {"(": ")", "[": "]", "{": "}"}
CLOSING = set(OPENING.values())

# Module items that hold no logic of their own
SKIPPED = {"localparam", "parameter", "typedef", "import", "genvar", "input", "output", "inout"}
DECLARATIONS = {"logic", "reg", "bit", "byte", "int", "integer", "shortint", "longint", "time", "real",
                "var", "signed", "unsigned", "wire", "tri", "uwire", "wand", "wor", "triand", "trior"}
PRIMITIVES = {"and", "or", "nand", "nor", "xor", "xnor", "not", "buf", "bufif0", "bufif1", "notif0",
              "notif1", "nmos", "pmos", "cmos", "tran", "rtran", "pullup", "pulldown"}
# Tokens that a port connection may hold outside its selects, and an
# assign's target anywhere: wiring, no logic
WIRING = {"{", "}", ",", "::", "'"}
SELECTS = {"[", "]", ":", "+:", "-:", "+", "-", "*", "."}


class Refused(Exception):
    pass


class Token:
    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


def blank(text):
    """Comments, strings and directive lines as spaces, so offsets stay."""
    out = list(text)
    i, size = 0, len(text)
    while i < size:
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = size if end < 0 else end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                raise Refused(f"line {text.count(chr(10), 0, i) + 1}: unterminated comment")
            end += 2
        elif text[i] == '"':
            end = i + 1
            while end < size and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        elif text[i] == "`" and not text[text.rfind("\n", 0, i) + 1:i].strip():
            end = text.find("\n", i)
            end = size if end < 0 else end
        else:
            i += 1
            continue
        for k in range(i, end):
            if out[k] != "\n":
                out[k] = " "
        i = end
    return "".join(out)


def directives(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"\s*`(\w+)", line)
        if match:
            found.append((number, match.group(1)))
    return found


def tokenize(code):
    tokens, i = [], 0
    while i < len(code):
        if code[i].isspace():
            i += 1
            continue
        match = TOKEN.match(code, i)
        if not match:
            raise Refused(f"line {code.count(chr(10), 0, i) + 1}: cannot read '{code[i:i + 20].split()[0]}'")
        tokens.append(Token(match.lastgroup, match.group(0), match.start(), match.end()))
        i = match.end()
    return tokens


class Source:
    def __init__(self, name, text, delay):
        self.name, self.text, self.delay = name, text, delay
        try:
            self.code = blank(text)
            self.tokens = tokenize(self.code)
        except Refused as error:
            raise Refused(f"{name} {error}")
        self.inserts = []
        self.modules = []
        self.instances = []
        self.assigns = 0

    def where(self, index):
        token = self.tokens[min(index, len(self.tokens) - 1)]
        return f"{self.name} line {self.code.count(chr(10), 0, token.start) + 1}"

    def refuse(self, index, reason):
        raise Refused(f"{self.where(index)}: {reason}")

    def text_at(self, index):
        return self.tokens[index].text if index < len(self.tokens) else ""

    # Bracket matching

    def close(self, index):
        """Index of the token that closes the bracket at index."""
        stack = []
        for k in range(index, len(self.tokens)):
            text = self.tokens[k].text
            if text in OPENING:
                stack.append(OPENING[text])
            elif text in CLOSING:
                if not stack or stack.pop() != text:
                    self.refuse(k, f"unbalanced '{text}'")
                if not stack:
                    return k
        self.refuse(index, f"'{self.tokens[index].text}' is never closed")

    def statement_end(self, index):
        """Index of the ';' that ends the statement starting at index."""
        k = index
        while k < len(self.tokens):
            text = self.tokens[k].text
            if text in OPENING:
                k = self.close(k)
            elif text == ";":
                return k
            elif text in ("endmodule", "endpackage"):
                break
            k += 1
        self.refuse(index, "statement without ';'")

    def block_end(self, index, opening, closing):
        depth = 0
        for k in range(index, len(self.tokens)):
            text = self.tokens[k].text
            if text in opening:
                depth += 1
            elif text in closing:
                depth -= 1
                if depth == 0:
                    return k
        self.refuse(index, f"no {'/'.join(sorted(closing))}")

    def top_level(self, first, last, wanted):
        """Indices in first..last of tokens in wanted outside any bracket."""
        found, k = [], first
        while k <= last:
            text = self.tokens[k].text
            if text in OPENING:
                k = self.close(k) + 1
                continue
            if text in wanted:
                found.append(k)
            k += 1
        return found

    # Files, modules and packages

    def parse(self, constants):
        self.constants = constants
        k = 0
        while k < len(self.tokens):
            text = self.tokens[k].text
            if text in ("module", "macromodule"):
                k = self.module(k)
            elif text == "package":
                k = self.package(k)
            else:
                self.refuse(k, f"'{text}' outside a module or package")
        return self

    def package(self, index):
        k = self.statement_end(index) + 1
        while self.text_at(k) != "endpackage":
            if k >= len(self.tokens):
                self.refuse(index, "package without endpackage")
            text = self.text_at(k)
            if text in SKIPPED:
                last = self.statement_end(k)
                if text in ("localparam", "parameter"):
                    self.constants |= self.parameter_names(k + 1, last - 1)
                k = last + 1
            elif text == "function":
                k = self.block_end(k, {"function"}, {"endfunction"}) + 1
            elif text == "task":
                k = self.block_end(k, {"task"}, {"endtask"}) + 1
            else:
                self.refuse(k, f"'{text}' in a package")
        return self.skip_label(k + 1)

    def skip_label(self, k):
        if self.text_at(k) == ":":
            return k + 2
        return k

    def module(self, index):
        name = self.text_at(index + 1)
        self.modules.append(name)
        parameters = set(self.constants)

        # Header up to its ';'
        k = index + 2
        while self.text_at(k) == "import":
            k = self.statement_end(k) + 1
        if self.text_at(k) == "#":
            last = self.close(k + 1)
            parameters |= self.parameter_names(k + 2, last - 1)
            k = last + 1
        if self.text_at(k) == "(":
            k = self.close(k) + 1
        if self.text_at(k) != ";":
            self.refuse(k, f"cannot read the header of module {name}")
        k += 1

        while self.text_at(k) != "endmodule":
            if k >= len(self.tokens):
                self.refuse(index, f"module {name} without endmodule")
            k = self.item(k, name, parameters)
        return self.skip_label(k + 1)

    def parameter_names(self, first, last):
        names = set()
        for k in range(first, last + 1):
            if self.tokens[k].text == "=" and k > first and self.tokens[k - 1].kind == "name":
                names.add(self.tokens[k - 1].text)
        return names

    def item(self, k, module, parameters):
        text = self.text_at(k)
        if text == "assign":
            return self.assign(k)
        if text in ("always_ff", "always"):
            return self.clocked(k)
        if text in ("always_comb", "always_latch"):
            self.refuse(k, f"{text} in {module} carries logic that cannot be delayed; write it as assigns")
        if text in ("initial", "final"):
            self.refuse(k, f"{text} block in {module}")
        if text == "function":
            return self.block_end(k, {"function"}, {"endfunction"}) + 1
        if text == "task":
            return self.block_end(k, {"task"}, {"endtask"}) + 1
        if text in ("generate", "endgenerate"):
            return k + 1
        if text in SKIPPED:
            last = self.statement_end(k)
            if text in ("localparam", "parameter"):
                parameters |= self.parameter_names(k + 1, last - 1)
            return last + 1
        if text in DECLARATIONS:
            return self.declaration(k, module)
        if text in PRIMITIVES:
            self.refuse(k, f"gate primitive '{text}' in {module}")
        if self.tokens[k].kind == "name":
            return self.instance_or_declaration(k, module, parameters)
        self.refuse(k, f"cannot read '{text}' in {module}")

    def declaration(self, k, module):
        last = self.statement_end(k)
        if self.top_level(k, last, {"="}):
            self.refuse(k, f"declaration with an assignment in {module}; use a separate assign")
        return last + 1

    def assign(self, k):
        last = self.statement_end(k)
        if self.text_at(k + 1) in ("#", "("):
            self.refuse(k, "assign with its own delay or strength")
        equals = self.top_level(k + 1, last - 1, {"="})
        if len(equals) != 1 or self.top_level(k + 1, last - 1, {","}):
            self.refuse(k, "assign that is not one 'target = expression'")
        if equals[0] == k + 1 or equals[0] == last - 1:
            self.refuse(k, "assign without a target or an expression")
        for j in range(k + 1, equals[0]):
            token = self.tokens[j]
            if token.kind not in ("name", "number", "macro") and token.text not in WIRING | SELECTS:
                self.refuse(k, f"cannot read the target of this assign ('{token.text}')")
        self.inserts.append(self.tokens[k].end)
        self.assigns += 1
        return last + 1

    def clocked(self, k):
        keyword = self.text_at(k)
        if self.text_at(k + 1) != "@" or self.text_at(k + 2) != "(":
            self.refuse(k, f"{keyword} without an edge list")
        last = self.close(k + 2)
        terms, start = [], k + 3
        for j in self.top_level(k + 3, last - 1, {",", "or"}) + [last]:
            terms.append((start, j))
            start = j + 1
        for first, end in terms:
            if first >= end or self.text_at(first) not in ("posedge", "negedge"):
                self.refuse(k, f"{keyword} on a level: its logic cannot be delayed")
        body = last + 1
        if self.text_at(body) != "begin":
            self.refuse(body, f"{keyword} whose body is not a begin-end block")
        return self.skip_label(self.block_end(body, {"begin", "fork"}, {"end", "join"}) + 1)

    def instance_or_declaration(self, k, module, parameters):
        start = k
        k += 1
        while self.text_at(k) == "::":
            k += 2
        kind = self.text_at(start) if k == start + 1 else "".join(t.text for t in self.tokens[start:k])
        if self.text_at(k) == "#":
            k = self.close(k + 1) + 1
            return self.instance(start, kind, k, module, parameters)
        while self.text_at(k) == "[":
            k = self.close(k) + 1
        if self.tokens[k].kind == "name" and self.text_at(k + 1) in ("(", "["):
            after = k + 1
            while self.text_at(after) == "[":
                after = self.close(after) + 1
            if self.text_at(after) == "(":
                return self.instance(start, kind, k, module, parameters)
        if self.tokens[k].kind == "name":
            return self.declaration(start, module)
        self.refuse(start, f"cannot read '{self.text_at(start)}' in {module}")

    def instance(self, start, kind, k, module, parameters):
        if self.tokens[k].kind != "name":
            self.refuse(k, f"instance of {kind} without a name")
        name = self.text_at(k)
        k += 1
        while self.text_at(k) == "[":
            k = self.close(k) + 1
        if self.text_at(k) != "(":
            self.refuse(k, f"cannot read the ports of {name}")
        last = self.close(k)
        if self.text_at(last + 1) != ";":
            self.refuse(last, f"more than one instance in one statement at {name}")
        commas = self.top_level(k + 1, last - 1, {","})
        bounds = [k] + commas + [last]
        for first, end in zip(bounds, bounds[1:]):
            self.connection(first + 1, end - 1, name, module, parameters)
        self.instances.append((kind, name, start))
        return last + 2

    def connection(self, first, last, name, module, parameters):
        if first > last or (self.text_at(first) == "." and self.text_at(first + 1) == "*"):
            return
        if self.text_at(first) == "." and self.text_at(first + 2) == "(":
            first, last = first + 3, self.close(first + 2) - 1
        elif self.text_at(first) == ".":
            return
        k = first
        while k <= last:
            token = self.tokens[k]
            if token.text == "[":
                end = self.close(k)
                for j in range(k + 1, end):
                    inner = self.tokens[j]
                    if inner.kind == "name" and inner.text not in parameters and not inner.text.startswith("$"):
                        self.refuse(j, f"port of {name} in {module} selects by the signal '{inner.text}'")
                k = end + 1
                continue
            if token.kind not in ("name", "number", "macro") and token.text not in WIRING:
                self.refuse(k, f"port of {name} in {module} carries logic ('{token.text}'); "
                               "give it a net and an assign")
            k += 1

    def delayed(self):
        out, previous = [], 0
        for position in self.inserts:
            out.append(self.text[previous:position])
            out.append(f" #{self.delay}")
            previous = position
        out.append(self.text[previous:])
        return "".join(out)


def module_text(library, name):
    match = re.search(rf"^module\s+{re.escape(name)}\b.*?^endmodule\b", library, re.M | re.S)
    return match.group(0) + "\n" if match else None


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with a delay on every continuous assign")
    parser.add_argument("--delay", default="50ps", help="delay with its unit (50ps)")
    parser.add_argument("--cells", help="cell models, from which the instantiated cells are copied")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    if not re.fullmatch(r"\d+(\.\d+)?(fs|ps|ns)", args.delay):
        print(f"delay_assigns: cannot read the delay '{args.delay}'")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Package constants may select bits in a port connection
    constants = set()
    try:
        sources = []
        for path in args.sources:
            text = Path(path).read_text()
            # Directives that could hide logic from the parse or round the delay away
            for number, directive in directives(text):
                if directive in ("timescale", "include", "define", "resetall", "celldefine"):
                    raise Refused(f"{path} line {number}: directive `{directive}")
            source = Source(path, text, args.delay)
            if re.search(r"\btime(unit|precision)\b", source.code):
                raise Refused(f"{path}: timeunit or timeprecision of its own")
            sources.append(source.parse(constants))

        defined = {name for source in sources for name in source.modules}
        wanted = sorted({kind for source in sources for kind, _, _ in source.instances} - defined)
        cells = []
        if wanted:
            library = Path(args.cells).read_text() if args.cells else ""
            for kind in wanted:
                text = module_text(library, kind)
                if text is None:
                    raise Refused(f"module {kind} is instantiated but neither given nor a cell model")
                cells.append(Source(f"{args.cells}:{kind}", text, args.delay).parse(set()))
    except (Refused, OSError) as error:
        print(f"delay_assigns: refused, {error}")
        return 1

    for source in sources:
        (out / Path(source.name).name).write_text(TIMESCALE + source.delayed())
    (out / "cells.v").write_text(TIMESCALE + "\n".join(cell.delayed() for cell in cells))

    assigns = sum(source.assigns for source in sources)
    print(f"delay_assigns: {assigns} assigns in {len(sources)} files and "
          f"{sum(cell.assigns for cell in cells)} in {len(cells)} cells ({', '.join(wanted) or 'none'}) "
          f"delayed by {args.delay} into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
