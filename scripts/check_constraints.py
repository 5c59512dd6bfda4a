#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLES = ["ccp_channel.func", "ccp_channel.shift", "ccp_top.func", "ccp_top.shift"]
HELPER = "/opt/signoff/sdc.tcl"
PLACEHOLDERS = {"", "-", "none", "n/a", "tbd", "todo", "?"}

THROUGH = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
           "-rise_through", "-fall_through"}

# flags and valued options by command, where a TABLED command needs a row
TABLED = {
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}),
    "create_generated_clock": ({"-add", "-invert", "-combinational"},
                               {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by",
                                "-edges", "-edge_shift", "-duty_cycle", "-comment"}),
    "set_clock_uncertainty": ({"-setup", "-hold", "-rise", "-fall"}, THROUGH),
    "set_clock_latency": ({"-source", "-min", "-max", "-rise", "-fall", "-early", "-late"}, {"-clock"}),
    "set_clock_transition": ({"-rise", "-fall", "-min", "-max"}, set()),
    "set_propagated_clock": (set(), set()),
    "set_clock_groups": ({"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"},
                         {"-name", "-group", "-comment"}),
    "set_clock_sense": ({"-positive", "-negative", "-stop_propagation", "-pulse"}, {"-clocks"}),
    "set_sense": ({"-positive", "-negative", "-stop_propagation"}, {"-type", "-clocks"}),
    "set_case_analysis": (set(), set()),
    "unset_case_analysis": (set(), set()),
    "set_max_delay": ({"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, THROUGH | {"-comment"}),
    "set_min_delay": ({"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, THROUGH | {"-comment"}),
    "set_false_path": ({"-setup", "-hold", "-rise", "-fall", "-reset_path"}, THROUGH | {"-comment"}),
    "set_multicycle_path": ({"-setup", "-hold", "-start", "-end", "-rise", "-fall", "-reset_path"},
                            THROUGH | {"-comment"}),
    "set_disable_timing": (set(), {"-from", "-to"}),
    "set_max_time_borrow": (set(), set()),
    "set_data_check": ({"-setup", "-hold"}, THROUGH | {"-clock"}),
    "set_clock_gating_check": ({"-setup", "-hold", "-rise", "-fall", "-high", "-low"}, set()),
    "set_input_delay": ({"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                         "-network_latency_included", "-source_latency_included"},
                        {"-clock", "-reference_pin"}),
    "set_output_delay": ({"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                          "-network_latency_included", "-source_latency_included"},
                         {"-clock", "-reference_pin"}),
}
UNTABLED = {
    "set_timing_derate": ({"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-data",
                           "-clock", "-rise", "-fall"}, set()),
    "set_driving_cell": ({"-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule"},
                         {"-lib_cell", "-pin", "-library", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall"}),
    "set_load": ({"-min", "-max", "-rise", "-fall", "-subtract_pin_load", "-pin_load", "-wire_load"},
                 {"-corner"}),
    "set_input_transition": ({"-min", "-max", "-rise", "-fall"}, {"-clock"}),
    "set_max_transition": ({"-clock_path", "-data_path", "-rise", "-fall"}, set()),
    "set_max_capacitance": (set(), set()),
    "set_max_fanout": (set(), set()),
    "set_units": (set(), {"-time", "-capacitance", "-resistance", "-voltage", "-current", "-power",
                          "-distance"}),
}
COLLECTIONS = {"get_ports": "ports", "get_pins": "pins", "get_clocks": "clocks", "get_cells": "cells",
               "get_nets": "nets"}
EVERYTHING = {"all_inputs", "all_outputs", "all_clocks", "all_registers"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
VARIABLE = re.compile(r"\$(\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*))")


class TclError(Exception):
    pass


class TclList(list):
    pass


class ObjectList:
    def __init__(self, kind, items):
        self.kind = kind
        items = list(items)
        if items and items[0] in ("except", "only"):
            self.items = [items[0]] + sorted(set(items[1:]), key=natural)
        else:
            self.items = sorted(set(items), key=natural)

    def render(self):
        return f"{self.kind}({' '.join(self.items)})"


def natural(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text)]


def number(text):
    if NUMBER.match(text):
        return "%.10g" % float(text)
    return text


def as_text(value):
    if isinstance(value, ObjectList):
        raise TclError(f"object list {value.render()} used as text")
    if isinstance(value, TclList):
        return " ".join("{%s}" % item if isinstance(item, str) and re.search(r"\s", item) else as_text(item)
                        for item in value)
    return value


def split_list(value):
    if isinstance(value, TclList):
        return list(value)
    if isinstance(value, ObjectList):
        raise TclError(f"object list {value.render()} used as a Tcl list")
    words = []
    for _, parts, _ in Parser(value, 0).words_of_list():
        words.append("".join(text for _, text in parts))
    return words


# tcl parser, giving commands as (line, words) and words as (expand, parts, line)
class Parser:
    def __init__(self, text, line):
        self.text = text
        self.position = 0
        self.start = 0
        self.base = line

    def line(self):
        return self.base + self.text.count("\n", 0, self.position)

    def peek(self, offset=0):
        index = self.position + offset
        return self.text[index] if index < len(self.text) else ""

    def script(self, close=""):
        commands = []
        while True:
            command = self.next_command(close)
            if command is None:
                return commands
            commands.append(command)

    def next_command(self, close=""):
        while True:
            self.skip_space(newlines=True)
            char = self.peek()
            if char == "":
                if close:
                    raise TclError(f"missing {close!r}")
                return None
            if close and char == close:
                self.position += 1
                return None
            if char == "#":
                self.skip_comment()
                continue
            if not close:
                self.start = self.position
            line = self.line()
            words = self.words(close)
            if words:
                return (line, words)

    def skip_space(self, newlines=False):
        while True:
            char = self.peek()
            if char in (" ", "\t") or (newlines and char in ("\n", ";", "\r")):
                self.position += 1
            elif char == "\\" and self.peek(1) == "\n":
                self.position += 2
            else:
                return

    def skip_comment(self):
        while self.peek() not in ("", "\n"):
            if self.peek() == "\\" and self.peek(1) != "":
                self.position += 1
            self.position += 1

    def words(self, close):
        words = []
        while True:
            self.skip_space()
            char = self.peek()
            if char in ("", "\n", ";", "\r") or (close and char == close):
                return words
            words.append(self.word(close))

    def words_of_list(self):
        words = []
        while True:
            self.skip_space(newlines=True)
            if self.peek() == "":
                return words
            line = self.line()
            if self.peek() == "{":
                words.append((False, [("text", self.braced())], line))
            elif self.peek() == '"':
                self.position += 1
                start = self.position
                while self.peek() not in ('"', ""):
                    self.position += 2 if self.peek() == "\\" else 1
                words.append((False, [("text", self.text[start:self.position])], line))
                self.position += 1
            else:
                start = self.position
                while self.peek() not in ("", " ", "\t", "\n", "\r"):
                    self.position += 1
                words.append((False, [("text", self.text[start:self.position])], line))

    def ended(self, close):
        char = self.peek()
        return char in ("", " ", "\t", "\n", ";", "\r") or (close and char == close) or \
            (char == "\\" and self.peek(1) == "\n")

    def word(self, close):
        line = self.line()
        expand = False
        if self.text.startswith("{*}", self.position) and not self.ended_at(self.position + 3, close):
            expand = True
            self.position += 3
        char = self.peek()
        if char == "{":
            parts = [("text", self.braced())]
            if not self.ended(close):
                raise TclError("extra characters after close-brace")
        elif char == '"':
            self.position += 1
            parts = self.substituted(lambda: self.peek() == '"')
            if self.peek() != '"':
                raise TclError("missing close-quote")
            self.position += 1
            if not self.ended(close):
                raise TclError("extra characters after close-quote")
        else:
            parts = self.substituted(lambda: self.ended(close))
        return (expand, parts, line)

    def ended_at(self, index, close):
        saved = self.position
        self.position = index
        result = self.ended(close)
        self.position = saved
        return result

    def braced(self):
        depth = 0
        start = self.position + 1
        while True:
            char = self.peek()
            if char == "":
                raise TclError("missing close-brace")
            if char == "\\":
                self.position += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    body = self.text[start:self.position]
                    self.position += 1
                    return re.sub(r"\\\n[ \t]*", " ", body)
            self.position += 1

    def substituted(self, stop):
        parts = []
        text = []

        def flush():
            if text:
                parts.append(("text", "".join(text)))
                text.clear()

        while not stop():
            char = self.peek()
            if char == "":
                break
            if char == "\\":
                following = self.peek(1)
                if following == "\n":
                    self.position += 2
                    while self.peek() in (" ", "\t"):
                        self.position += 1
                    text.append(" ")
                    continue
                text.append({"n": "\n", "t": "\t"}.get(following, following))
                self.position += 2
            elif char == "$":
                match = VARIABLE.match(self.text, self.position)
                if not match:
                    text.append("$")
                    self.position += 1
                    continue
                self.position = match.end()
                if self.peek() == "(":
                    raise TclError("array variables are not read")
                flush()
                parts.append(("var", match.group(2) if match.group(2) is not None else match.group(3)))
            elif char == "[":
                flush()
                line = self.line()
                self.position += 1
                parts.append(("cmd", self.script("]"), line))
            else:
                text.append(char)
                self.position += 1
        flush()
        return parts


# evaluation of the tcl subset that the constraints use
class Interpreter:
    def __init__(self, path):
        self.path = path
        self.vars = {}
        self.helper = False
        self.commands = []

    def run(self, text, findings):
        parser = Parser(text, 1)
        while True:
            try:
                command = parser.next_command()
            except TclError as error:
                parser.position = parser.start
                findings.append(f"{self.path}:{parser.line()}: cannot parse: {error}")
                following = text.find("\n", parser.start)
                parser.position = len(text) if following < 0 else following
                continue
            if command is None:
                return
            try:
                self.command(*command)
            except TclError as error:
                findings.append(f"{self.path}:{command[0]}: cannot parse: {error}")

    def script(self, text, line):
        result = ""
        for command_line, words in Parser(text, line).script():
            result = self.command(command_line, words)
        return result

    def value(self, parts):
        values = []
        for part in parts:
            if part[0] == "text":
                values.append(part[1])
            elif part[0] == "var":
                name = part[1].lstrip(":")
                if name not in self.vars:
                    raise TclError(f"variable {part[1]} is not set")
                values.append(self.vars[name])
            else:
                result = ""
                for line, words in part[1]:
                    result = self.command(line, words)
                values.append(result)
        if len(values) == 1:
            return values[0]
        return "".join(as_text(value) for value in values)

    def command(self, line, words):
        args = []
        for expand, parts, _ in words:
            value = self.value(parts)
            if expand:
                args.extend(split_list(value))
            else:
                args.append(value)
        if not args:
            return ""
        name = args[0]
        if not isinstance(name, str):
            raise TclError("command name is not text")
        handler = getattr(self, "do_" + name, None)
        if handler:
            return handler(line, args[1:])
        if name in TABLED or name in UNTABLED:
            self.commands.append((line, name, args[1:]))
            return ""
        if name in COLLECTIONS:
            patterns = [item for item in args[1:] if item != "-quiet"]
            if len(patterns) != 1 or any(isinstance(item, str) and item.startswith("-") for item in patterns):
                raise TclError(f"{name} takes one list of names here")
            return ObjectList(COLLECTIONS[name], split_list(patterns[0]))
        if name in EVERYTHING:
            if len(args) > 1:
                raise TclError(f"{name} with options is not read")
            return ObjectList(name, [])
        raise TclError(f"unknown command {name}")

    def do_source(self, line, args):
        if len(args) != 1 or args[0] != HELPER:
            raise TclError(f"source of anything but {HELPER} is not read")
        if not os.path.isfile(HELPER):
            raise TclError(f"{HELPER} is missing")
        self.helper = True
        return ""

    def do_at_mean_arrival(self, line, args):
        if not self.helper:
            raise TclError(f"at_mean_arrival before source {HELPER}")
        if len(args) != 1:
            raise TclError("at_mean_arrival takes one clock")
        return TclList(["-clock", ObjectList("at_mean_arrival", [as_text(args[0])])])

    def do_set(self, line, args):
        if len(args) == 1:
            name = as_text(args[0]).lstrip(":")
            if name not in self.vars:
                raise TclError(f"variable {args[0]} is not set")
            return self.vars[name]
        if len(args) != 2:
            raise TclError("set takes a name and a value")
        self.vars[as_text(args[0]).lstrip(":")] = args[1]
        return args[1]

    def do_unset(self, line, args):
        for name in args:
            self.vars.pop(as_text(name).lstrip(":"), None)
        return ""

    def do_list(self, line, args):
        return TclList(args)

    def do_lappend(self, line, args):
        if not args:
            raise TclError("lappend takes a name")
        name = as_text(args[0]).lstrip(":")
        items = split_list(self.vars.get(name, ""))
        self.vars[name] = TclList(items + list(args[1:]))
        return self.vars[name]

    def do_string(self, line, args):
        if not args or args[0] != "cat":
            raise TclError("only string cat is read")
        return "".join(as_text(item) for item in args[1:])

    def do_info(self, line, args):
        if len(args) != 2 or args[0] != "exists":
            raise TclError("only info exists is read")
        return "1" if as_text(args[1]).lstrip(":") in self.vars else "0"

    def do_expr(self, line, args):
        result = Expression(self, " ".join(as_text(item) for item in args), line).evaluate()
        if isinstance(result, bool):
            return "1" if result else "0"
        return number(repr(result)) if isinstance(result, float) else result

    def do_if(self, line, args):
        args = list(args)
        branches = []
        while args:
            condition = as_text(args.pop(0))
            if args and args[0] == "then":
                args.pop(0)
            if not args:
                raise TclError("if without a body")
            branches.append((condition, as_text(args.pop(0))))
            if not args:
                break
            keyword = args.pop(0)
            if keyword == "else":
                if len(args) != 1:
                    raise TclError("else takes one body")
                branches.append(("1", as_text(args.pop(0))))
            elif keyword != "elseif":
                raise TclError(f"if with {keyword!r} is not read")
        taken = None
        for condition, body in branches:
            if truth(Expression(self, condition, line).evaluate()):
                taken = body
                break

        # a branch left out must not hide a command that needs a row
        for _, body in branches:
            hidden = sorted(set(re.findall(r"[A-Za-z_]+", body)) & set(TABLED))
            if body is not taken and hidden:
                raise TclError(f"{', '.join(hidden)} in a branch of if that this reading does not take")
        return self.script(taken, line) if taken is not None else ""

    def do_lmap(self, line, args):
        return TclList(self.loop(line, args, collect=True))

    def do_foreach(self, line, args):
        self.loop(line, args, collect=False)
        return ""

    def loop(self, line, args, collect):
        if len(args) != 3:
            raise TclError("foreach and lmap take one list of names, one list and a body")
        names = split_list(args[0])
        body = as_text(args[2])
        if isinstance(args[1], ObjectList):
            if collect or len(names) != 1:
                raise TclError(f"a loop over {args[1].render()} is read only as a name filter")
            self.filter(names[0], args[1], body, line)
            return []
        items = split_list(args[1])
        if not names or len(items) % len(names):
            raise TclError("loop list does not divide among its names")
        hidden = sorted(set(re.findall(r"[A-Za-z_]+", body)) & set(TABLED))
        if not items and hidden:
            raise TclError(f"{', '.join(hidden)} in a loop over an empty list")
        results = []
        for start in range(0, len(items), len(names)):
            for name, item in zip(names, items[start:start + len(names)]):
                self.vars[name.lstrip(":")] = item
            results.append(self.script(body, line))
        return results

    # foreach port [all_inputs] { if {[get_name $port] ni {...}} { lappend list $port } }
    def filter(self, name, objects, body, line):
        commands = Parser(body, line).script()
        pattern = r"\s*\[get_name \$%s\]\s+(ni|in)\s+\{([^{}]*)\}\s*$" % re.escape(name)
        if len(commands) == 1:
            words = commands[0][1]
            texts = [word[1][0][1] if len(word[1]) == 1 and word[1][0][0] == "text" else None for word in words]
            if len(words) == 3 and texts[0] == "if" and texts[1] and texts[2]:
                match = re.match(pattern, texts[1])
                inner = Parser(texts[2], line).script()
                if match and len(inner) == 1:
                    append = inner[0][1]
                    if len(append) == 3 and append[0][1] == [("text", "lappend")] and \
                            len(append[1][1]) == 1 and append[1][1][0][0] == "text" and \
                            append[2][1] == [("var", name)]:
                        target = append[1][1][0][1].lstrip(":")
                        if split_list(self.vars.get(target, "")) or objects.items:
                            raise TclError("a filter is read only into an empty list over all ports")
                        word = "except" if match.group(1) == "ni" else "only"
                        self.vars[target] = ObjectList(objects.kind, [word] + split_list(match.group(2)))
                        return
        raise TclError(f"a loop over {objects.render()} is read only as a name filter")


def truth(value):
    if isinstance(value, str):
        if value.lower() in ("1", "true", "yes", "on"):
            return True
        if value.lower() in ("0", "false", "no", "off"):
            return False
        raise TclError(f"{value!r} is not a truth value")
    return bool(value)


class Expression:
    OPERATORS = ["||", "&&", "==", "!=", "<=", ">=", "<", ">", "+", "-", "*", "/", "!", "(", ")"]

    def __init__(self, interpreter, text, line):
        self.interpreter = interpreter
        self.tokens = self.tokenize(text, line)
        self.index = 0

    def tokenize(self, text, line):
        tokens = []
        position = 0
        while position < len(text):
            char = text[position]
            if char.isspace():
                position += 1
                continue
            match = re.match(r"(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", text[position:])
            if match:
                tokens.append(("value", float(match.group(0))))
                position += len(match.group(0))
                continue
            if char == "$":
                match = VARIABLE.match(text, position)
                if not match:
                    raise TclError("expr has a bare '$'")
                name = match.group(2) if match.group(2) is not None else match.group(3)
                tokens.append(("value", self.interpreter.value([("var", name)])))
                position = match.end()
                continue
            if char == "[":
                parser = Parser(text[position + 1:], line)
                commands = parser.script("]")
                tokens.append(("value", self.interpreter.value([("cmd", commands, line)])))
                position += 1 + parser.position
                continue
            if char == "{":
                parser = Parser(text[position:], line)
                tokens.append(("value", parser.braced()))
                position += parser.position
                continue
            if char == '"':
                parser = Parser(text[position + 1:], line)
                parts = parser.substituted(lambda: parser.peek() == '"')
                if parser.peek() != '"':
                    raise TclError("missing close-quote in expr")
                tokens.append(("value", self.interpreter.value(parts)))
                position += parser.position + 2
                continue
            word = re.match(r"[A-Za-z_]+", text[position:])
            if word:
                if word.group(0) in ("eq", "ne", "in", "ni"):
                    tokens.append(("op", word.group(0)))
                elif word.group(0) in ("true", "false"):
                    tokens.append(("value", word.group(0) == "true"))
                else:
                    raise TclError(f"expr function or word {word.group(0)!r} is not read")
                position += len(word.group(0))
                continue
            for operator in self.OPERATORS:
                if text.startswith(operator, position):
                    tokens.append(("op", operator))
                    position += len(operator)
                    break
            else:
                raise TclError(f"expr operator {char!r} is not read")
        return tokens

    def evaluate(self):
        result = self.either()
        if self.index != len(self.tokens):
            raise TclError("expr has extra words")
        return result

    def take(self, *operators):
        if self.index < len(self.tokens) and self.tokens[self.index] in [("op", item) for item in operators]:
            self.index += 1
            return self.tokens[self.index - 1][1]
        return None

    def either(self):
        left = self.both()
        while self.take("||"):
            right = self.both()
            left = truth(left) or truth(right)
        return left

    def both(self):
        left = self.membership()
        while self.take("&&"):
            right = self.membership()
            left = truth(left) and truth(right)
        return left

    def membership(self):
        left = self.equality()
        operator = self.take("in", "ni")
        while operator:
            right = split_list(self.equality())
            left = (as_text(left) in right) == (operator == "in")
            operator = self.take("in", "ni")
        return left

    def equality(self):
        left = self.comparison()
        operator = self.take("==", "!=", "eq", "ne")
        while operator:
            right = self.comparison()
            if operator in ("eq", "ne"):
                same = as_text(str(left)) == as_text(str(right))
            else:
                same = numeric(left) == numeric(right)
            left = same == (operator in ("==", "eq"))
            operator = self.take("==", "!=", "eq", "ne")
        return left

    def comparison(self):
        left = self.sum()
        operator = self.take("<", ">", "<=", ">=")
        while operator:
            right = numeric(self.sum())
            left = {"<": numeric(left) < right, ">": numeric(left) > right,
                    "<=": numeric(left) <= right, ">=": numeric(left) >= right}[operator]
            operator = self.take("<", ">", "<=", ">=")
        return left

    def sum(self):
        left = self.product()
        operator = self.take("+", "-")
        while operator:
            right = numeric(self.product())
            left = numeric(left) + right if operator == "+" else numeric(left) - right
            operator = self.take("+", "-")
        return left

    def product(self):
        left = self.unary()
        operator = self.take("*", "/")
        while operator:
            right = numeric(self.unary())
            left = numeric(left) * right if operator == "*" else numeric(left) / right
            operator = self.take("*", "/")
        return left

    def unary(self):
        operator = self.take("!", "-", "+")
        if operator == "!":
            return not truth(self.unary())
        if operator == "-":
            return -numeric(self.unary())
        if operator == "+":
            return numeric(self.unary())
        if self.take("("):
            result = self.either()
            if not self.take(")"):
                raise TclError("expr misses ')'")
            return result
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "value":
            raise TclError("expr misses a value")
        self.index += 1
        return self.tokens[self.index - 1][1]


def numeric(value):
    if isinstance(value, bool):
        return int(value)
    if isinstance(value, (int, float)):
        return value
    text = as_text(value)
    if not NUMBER.match(text):
        raise TclError(f"{text!r} is not a number")
    return float(text)


# one normalized text per command, options in name order before the values
def canonical(name, args):
    flags, valued = (TABLED.get(name) or UNTABLED.get(name))
    options = []
    values = []
    index = 0
    while index < len(args):
        item = args[index]
        if isinstance(item, str) and item.startswith("-") and not NUMBER.match(item):
            if item in flags:
                options.append((item, item))
            elif item in valued:
                if index + 1 >= len(args):
                    raise TclError(f"{name} {item} misses its value")
                index += 1
                options.append((item, f"{item} {render(args[index])}"))
            else:
                raise TclError(f"{name} option {item} is not read")
        else:
            values.append(render(item))
        index += 1
    options.sort(key=lambda pair: pair[0])
    return " ".join([name] + [text for _, text in options] + values)


def render(value):
    if isinstance(value, ObjectList):
        return value.render()
    text = as_text(value)
    words = text.split()
    if len(words) != 1:
        return "{" + " ".join(number(word) for word in words) + "}"
    return number(words[0])


def row_key(text):
    tokens = re.findall(r"[A-Za-z_]+\([^()]*\)|\{[^{}]*\}|\S+", text)
    if not tokens or tokens[0] not in TABLED:
        raise TclError(f"row names {tokens[0] if tokens else 'nothing'}, not a command that needs a row")
    args = []
    for token in tokens[1:]:
        match = re.fullmatch(r"([A-Za-z_]+)\(([^()]*)\)", token)
        if match:
            args.append(ObjectList(match.group(1), match.group(2).split()))
        elif token.startswith("{"):
            args.append(token[1:-1])
        else:
            args.append(token)
    return canonical(tokens[0], args)


# list-tables of the reference, rows as (line, cells)
def read_tables(path):
    lines = open(path).read().split("\n")
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        if not match:
            index += 1
            continue
        indent = len(match.group(1))
        table = {"title": match.group(2).strip(), "line": index + 1, "header": 0, "rows": []}
        index += 1
        row_indent = None
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            option = re.match(r"^\s*:header-rows:\s*(\d+)", line)
            bullet = re.match(r"^(\s*)\* - ?(.*)$", line)
            cell = re.match(r"^(\s*)- ?(.*)$", line)
            if option and not table["rows"]:
                table["header"] = int(option.group(1))
            elif bullet and (row_indent is None or len(bullet.group(1)) == row_indent):
                row_indent = len(bullet.group(1))
                table["rows"].append((index + 1, [bullet.group(2)]))
            elif cell and table["rows"] and len(cell.group(1)) == row_indent + 2:
                table["rows"][-1][1].append(cell.group(2))
            elif table["rows"]:
                table["rows"][-1][1][-1] += "\n" + line.strip()
            index += 1
        tables.append(table)
    return tables


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "constraints.rst"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=PATH",
                        help="read PATH in place of one constraints file")
    parser.add_argument("--list", action="store_true", help="print the normalized commands and stop")
    args = parser.parse_args()

    findings = []
    sdc_paths = {table: os.path.join(args.constraints, f"{table}.sdc") for table in TABLES}
    for item in args.sdc:
        table, _, path = item.partition("=")
        if table not in sdc_paths or not path:
            findings.append(f"--sdc {item}: expected one of {', '.join(TABLES)} with =PATH")
            continue
        sdc_paths[table] = path

    # constraints
    held = {}
    for table, path in sdc_paths.items():
        held[table] = collections.defaultdict(list)
        if not os.path.isfile(path):
            findings.append(f"{path}: missing")
            continue
        interpreter = Interpreter(shown(path))
        interpreter.run(open(path).read(), findings)
        counted = 0
        for line, name, command_args in interpreter.commands:
            try:
                key = canonical(name, command_args)
            except TclError as error:
                findings.append(f"{interpreter.path}:{line}: cannot parse: {error}")
                continue
            counted += 1
            if name in TABLED:
                held[table][key].append(f"{interpreter.path}:{line}")
        if args.list:
            print(f"{table} ({interpreter.path})")
            for key in held[table]:
                print(f"  {key}")
        tabled = sum(len(places) for places in held[table].values())
        print(f"constraints: {interpreter.path}: {counted} commands read, {tabled} need a row")
    if args.list:
        for finding in findings:
            print(f"constraints: {finding}")
        return 1 if findings else 0

    # reference tables
    doc = shown(args.doc)
    rows = {table: collections.defaultdict(list) for table in TABLES}
    seen = collections.Counter()
    if not os.path.isfile(args.doc):
        findings.append(f"{doc}: missing")
    else:
        for table in read_tables(args.doc):
            match = re.fullmatch(r"(ccp_\w+), (\w+)", table["title"])
            if not match:
                continue
            name = f"{match.group(1)}.{match.group(2)}"
            if name not in rows:
                findings.append(f"{doc}:{table['line']}: table {table['title']!r} has no constraints file")
                continue
            seen[name] += 1
            header = [cell.strip().lower() for cell in table["rows"][0][1]] if table["header"] else []
            if "command" not in header or "reason" not in header:
                findings.append(f"{doc}:{table['line']}: table {table['title']!r} needs the columns Command and Reason")
                continue
            command_column = header.index("command")
            reason_column = header.index("reason")
            for line, cells in table["rows"][table["header"]:]:
                if len(cells) != len(header):
                    findings.append(f"{doc}:{line}: row has {len(cells)} cells, the header {len(header)}")
                    continue
                keys = re.findall(r"``(.+?)``", " ".join(cells[command_column].split()))
                if not keys:
                    findings.append(f"{doc}:{line}: row names no command")
                reason = " ".join(cells[reason_column].split())
                if reason.lower().strip(".") in PLACEHOLDERS:
                    findings.append(f"{doc}:{line}: row has no reason")
                for text in keys:
                    try:
                        rows[name][row_key(text)].append(f"{doc}:{line}")
                    except TclError as error:
                        findings.append(f"{doc}:{line}: cannot read {text!r}: {error}")
        for name in TABLES:
            if seen[name] != 1:
                level, mode = name.split(".")
                findings.append(f"{doc}: {seen[name]} tables titled '{level}, {mode}', expected 1")

    # both ways
    unmatched = []
    for name in TABLES:
        for key in sorted(set(held[name]) | set(rows[name])):
            in_sdc = held[name].get(key, [])
            in_doc = rows[name].get(key, [])
            if len(in_sdc) > len(in_doc):
                for place in in_sdc[len(in_doc):]:
                    unmatched.append(f"{place}: no row in '{name.replace('.', ', ')}': {key}")
            elif len(in_doc) > len(in_sdc):
                for place in in_doc[len(in_sdc):]:
                    unmatched.append(f"{place}: row names a command that {shown(sdc_paths[name])} does not hold: {key}")
    findings += sorted(unmatched, key=natural)

    for finding in findings:
        print(f"constraints: {finding}")
    if findings:
        print(f"constraints: FAIL {len(findings)} findings")
        return 1
    print("constraints: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"constraints: FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
