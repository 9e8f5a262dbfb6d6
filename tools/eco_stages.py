#!/usr/bin/env python3
"""Stages of the base synthesis with an ECO's gated condition, as eqcheck hints."""

import argparse
import os
import random
import re
import shutil
import sys

DECLARATION = re.compile(r'^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;', re.M)
ASSIGN = re.compile(r'^(\s*assign\s+)(.*?)(\s*=\s*)(.*?);\s*$', re.M)
CELL = re.compile(r'^\s+(\\\$\w+|\w+)\s+(?:#\((.*?)\)\s+)?(\\\S+|\S+)\s*\((.*)\);\s*$', re.M)
TOKEN = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_$][\w$.]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[~&|^()]")
PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def written(name):
    """A bit or net as the stages write it, escaped where it needs to be."""
    match = re.fullmatch(r'(.*?)(\[\d+\])?', name)
    word, index = match.group(1), match.group(2) or ''
    if re.fullmatch(r'[A-Za-z_$][\w$]*', word):
        return word + index
    return '\\' + word + ' ' + index


class Stage:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.width = {}
        for match in DECLARATION.finditer(self.text):
            high, low, name = match.groups()
            self.width[plain(name)] = (int(high), int(low)) if high is not None else None
        self.driver = {}
        self.names = {}
        for match in ASSIGN.finditer(self.text):
            left, right = match.group(2), match.group(4)
            left_bits = self.bits(left)
            if left_bits is None:
                continue
            if re.search(r'[&|^~]', right.replace("'", '')):
                tokens = self.expression(right)
                if tokens is not None and len(left_bits) == 1:
                    self.driver[left_bits[0]] = ('logic', tokens, match.start())
                continue
            right_bits = self.bits(right)
            if right_bits is None or len(right_bits) != len(left_bits):
                continue
            if '$' not in plain(left) and plain(right).startswith('q$'):
                self.names[plain(left)] = plain(right)
            for bit, source in zip(left_bits, right_bits):
                self.driver[bit] = ('wire', source, match.start())
        self.cells = []
        for match in CELL.finditer(self.text):
            kind, parameters, _, body = match.groups()
            if kind in ('wire', 'input', 'output', 'assign', 'module'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(', body):
                start = end = pin.end()
                depth = 1
                while depth:
                    depth += {'(': 1, ')': -1}.get(body[end], 0)
                    end += 1
                pins[pin.group(1)] = body[start:end - 1]
            values = dict(re.findall(r"\.(\w+)\(([^()]*)\)", parameters or ''))
            index = len(self.cells)
            self.cells.append((kind, values, pins, match.start()))
            if kind.startswith('\\$'):
                output = 'Q' if 'dff' in kind else 'Y'
                for position, bit in enumerate(self.bits(pins.get(output, '')) or []):
                    self.driver[bit] = ('cell', index, output, position)

    def bits(self, text):
        text = text.strip()
        if not text:
            return None
        if text.startswith('{'):
            parts, depth, current = [], 0, ''
            for character in text[1:-1]:
                if character == ',' and depth == 0:
                    parts.append(current)
                    current = ''
                    continue
                depth += {'{': 1, '}': -1}.get(character, 0)
                current += character
            parts.append(current)
            result = []
            for part in reversed(parts):
                part_bits = self.bits(part)
                if part_bits is None:
                    return None
                result.extend(part_bits)
            return result
        match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F]+)", text)
        if match:
            value = int(match.group(3), {'b': 2, 'h': 16, 'd': 10}[match.group(2)])
            return ['1' if value >> i & 1 else '0' for i in range(int(match.group(1)))]
        match = re.fullmatch(r'(\\\S+|[A-Za-z_$][\w$.]*)\s*(?:\[(\d+)(?::(\d+))?\])?', text)
        if not match:
            return None
        name = plain(match.group(1))
        if match.group(2) is None:
            width = self.width.get(name)
            if not width:
                return [name]
            return ['%s[%d]' % (name, i) for i in range(width[1], width[0] + 1)]
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        return ['%s[%d]' % (name, i) for i in range(min(low, high), max(low, high) + 1)]

    def expression(self, text):
        tokens = []
        for token in TOKEN.findall(text):
            if token in '~&|^()':
                tokens.append(token)
                continue
            token_bits = self.bits(token)
            if token_bits is None or len(token_bits) != 1:
                return None
            tokens.append(('net', token_bits[0]))
        return tokens

    def inputs(self, bit):
        """Bits that the driver of a bit reads; none behind a register."""
        source = self.driver.get(bit)
        if source is None:
            return []
        if source[0] == 'wire':
            return [source[1]]
        if source[0] == 'logic':
            return [token[1] for token in source[1] if isinstance(token, tuple)]
        kind, _, pins, _ = self.cells[source[1]]
        if 'dff' in kind:
            return []
        return [b for pin, connection in pins.items() if pin != 'Y' for b in (self.bits(connection) or [])]

    def register(self, name, quiet_name):
        """Output bits of a register of the RTL, as this stage names them."""
        for candidate in (quiet_name, name.replace('.', '/', 1)):
            bits = self.bits(written(candidate)) if candidate in self.width else None
            if bits and all(self.driver.get(b, ('',))[0] == 'cell' for b in bits):
                return bits
        sys.exit('eco_stages: no register %s in %s' % (name, self.path))

    def reads(self, starts, target):
        seen, stack = set(), list(starts)
        while stack:
            bit = stack.pop()
            if bit == target:
                return True
            if bit not in seen:
                seen.add(bit)
                stack.extend(self.inputs(bit))
        return False


class Simulation:
    """Bit-parallel values of the nets that rest on the given register bits alone."""

    def __init__(self, stage, leaves):
        self.stage = stage
        self.value = {'0': 0, '1': MASK}
        self.value.update(leaves)
        self.words = {}

    def __call__(self, bit):
        stack, open_bits = [bit], set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            needed = [b for b in self.stage.inputs(current) if b not in self.value]
            if current not in open_bits and needed:
                open_bits.add(current)
                stack.extend(b for b in needed if b not in open_bits)
                continue
            stack.pop()
            open_bits.discard(current)
            known = current in self.stage.driver and all(b in self.value for b in needed)
            self.value[current] = self.compute(current) if known else None
        return self.value[bit]

    def compute(self, bit):
        source = self.stage.driver[bit]
        if source[0] == 'wire':
            return self.value[source[1]]
        if source[0] == 'logic':
            return self.logic(source[1])
        key = (source[1], source[2])
        if key not in self.words:
            self.words[key] = self.cell(source[1])
        result = self.words[key]
        return None if result is None else result[source[3]]

    def logic(self, tokens):
        position = 0

        def operand():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == '~':
                value = operand()
                return None if value is None else ~value & MASK
            if token == '(':
                value = expression()
                position += 1
                return value
            return self.value[token[1]]

        def expression():
            nonlocal position
            value = operand()
            while position < len(tokens) and tokens[position] in ('&', '|', '^'):
                operator = tokens[position]
                position += 1
                other = operand()
                if value is None or other is None:
                    value = None
                elif operator == '&':
                    value &= other
                elif operator == '|':
                    value |= other
                else:
                    value ^= other
            return value

        return expression()

    def cell(self, index):
        kind, values, pins, _ = self.stage.cells[index]
        if 'dff' in kind or any(values.get(key, "32'd0") != "32'd0" for key in ('A_SIGNED', 'B_SIGNED')):
            return None
        operation = kind[2:]
        width = len(self.stage.bits(pins['Y']))

        def word(pin):
            bits = self.stage.bits(pins.get(pin, ''))
            values = [self.value.get(b) for b in bits or [None]]
            return None if any(v is None for v in values) else values

        def numbers(bits):
            return [sum((bit >> p & 1) << i for i, bit in enumerate(bits)) for p in range(PATTERNS)]

        a, b = word('A'), word('B')
        if operation in ('lt', 'le', 'gt', 'ge', 'eq', 'ne'):
            if a is None or b is None:
                return None
            compare = {'lt': int.__lt__, 'le': int.__le__, 'gt': int.__gt__,
                       'ge': int.__ge__, 'eq': int.__eq__, 'ne': int.__ne__}[operation]
            result = sum(1 << p for p, (x, y) in enumerate(zip(numbers(a), numbers(b))) if compare(x, y))
            return [result] + [0] * (width - 1)
        if operation == 'mux':
            select = word('S')
            if a is None or b is None or select is None:
                return None
            return [(x & ~select[0] | y & select[0]) & MASK for x, y in zip(a, b)]
        if operation in ('and', 'or', 'xor'):
            if a is None or b is None:
                return None
            a, b = a + [0] * (width - len(a)), b + [0] * (width - len(b))
            combine = {'and': int.__and__, 'or': int.__or__, 'xor': int.__xor__}[operation]
            return [combine(x, y) for x, y in zip(a, b)][:width]
        if operation == 'not':
            return None if a is None else [~x & MASK for x in a][:width]
        if operation in ('reduce_or', 'reduce_bool', 'logic_not', 'reduce_and'):
            if a is None:
                return None
            result = MASK if operation == 'reduce_and' else 0
            for x in a:
                result = result & x if operation == 'reduce_and' else result | x
            if operation == 'logic_not':
                result = ~result & MASK
            return [result] + [0] * (width - 1)
        return None


def register_words(stage, bit):
    """Registers of the RTL that a net of the first stage rests on."""
    quiet = {value: key for key, value in stage.names.items()}
    words, seen, stack = set(), set(), [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = stage.driver.get(current)
        if source and source[0] == 'cell' and 'dff' in stage.cells[source[1]][0]:
            word = re.sub(r'\[\d+\]$', '', current)
            if word not in quiet:
                sys.exit('eco_stages: register %s has no name of the RTL in %s' % (word, stage.path))
            words.add(quiet[word])
            continue
        stack.extend(stage.inputs(current))
    return sorted(words)


def draw(widths, seed):
    """Random register values, with words of one width often equal or one bit apart."""
    generator = random.Random(seed)
    columns = {name: [] for name in widths}
    for _ in range(PATTERNS):
        pattern = {name: generator.getrandbits(width) for name, width in widths.items()}
        for name, width in widths.items():
            partners = [other for other in widths if other != name and widths[other] == width]
            roll = generator.random()
            if partners and roll < 0.5:
                pattern[name] = pattern[generator.choice(partners)]
                if roll < 0.15:
                    pattern[name] ^= 1 << generator.randrange(width)
            elif roll < 0.6:
                pattern[name] = (1 << width) - 1
        for name in widths:
            columns[name].append(pattern[name])
    return columns


def leaves(registers, columns):
    values = {}
    for name, bits in registers.items():
        for i, bit in enumerate(bits):
            values[bit] = sum((value >> i & 1) << p for p, value in enumerate(columns[name]))
    return values


def gate(stage, registers, columns, signature, qualifier, flag):
    """The stage's text with the condition gated, or None where it has no net of its own."""
    simulation = Simulation(stage, leaves(registers, columns))
    matches = {}
    for bit in list(stage.driver):
        value = simulation(bit)
        if value == signature:
            matches[bit] = '&~'
        elif value == ~signature & MASK:
            matches[bit] = '|'
    first = [bit for bit in matches if not any(b in matches for b in stage.inputs(bit))]
    if len(first) != 1 or stage.driver[first[0]][0] != 'logic':
        return None
    net = first[0]
    edits = []

    # Condition, gated where it is made
    line = ASSIGN.match(stage.text, stage.driver[net][2])
    edits.append((line.start(), line.end(), '%sungated_condition%s%s;\n%s%s%sungated_condition%s%s;' % (
        line.group(1), line.group(3), line.group(4),
        line.group(1), line.group(2), line.group(3), matches[net], written(qualifier))))
    wires = ['ungated_condition']

    # Flag
    # Synthesis drops the condition from the flag's next state where it always
    # holds while the flag is clear, which the gate no longer keeps. The flag
    # is then held clear under the qualifier.
    kind, _, pins, start = next(cell for cell in stage.cells if stage.bits(cell[2].get('Q', '')) == [flag])
    controls = [b for pin, connection in pins.items() if pin not in ('Q', 'CLK') for b in (stage.bits(connection) or [])]
    if not stage.reads(controls, net):
        end = stage.text.index('\n', start)
        cell_line = stage.text[start:end]
        edits.append((start, end, cell_line.replace('.D(%s)' % pins['D'], '.D(flag_next)', 1)))
        first_assign = (re.search(r'^assign ', stage.text, re.M) or re.search(r'^\s+assign ', stage.text, re.M)).start()
        edits.append((first_assign, first_assign, 'assign flag_kept=%s|~%s;\nassign flag_next=%s&flag_kept;\n' % (
            written(flag), written(qualifier), pins['D'])))
        wires += ['flag_kept', 'flag_next']

    header = re.search(r'^module\b.*?\);[ \t]*$', stage.text, re.M | re.S).end()
    edits.append((header, header, ''.join('\n  wire %s;' % wire for wire in wires)))
    text = stage.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--condition', required=True, help='net of the RTL that the change gates')
    parser.add_argument('--qualifier', required=True, help='register whose complement gates it')
    parser.add_argument('--flag', required=True, help='register that the condition sets')
    parser.add_argument('source', help='stages folder of the base synthesis')
    parser.add_argument('destination')
    arguments = parser.parse_args()

    ladder = open(os.path.join(arguments.source, 'ladder.txt')).read().splitlines()
    stages = [line.split('\t') for line in ladder if line.startswith('stage\t')]

    # Values of the condition in the first stage
    first = Stage(os.path.join(arguments.source, stages[0][2]))
    condition = first.bits(written(arguments.condition))
    if condition is None or len(condition) != 1 or condition[0] not in first.driver:
        sys.exit('eco_stages: no net %s in %s' % (arguments.condition, first.path))
    words = register_words(first, condition[0])
    if arguments.flag not in words or arguments.qualifier in words:
        sys.exit('eco_stages: the condition must read %s and not %s' % (arguments.flag, arguments.qualifier))
    quiet = {name: first.names.get(name, name) for name in words + [arguments.qualifier]}
    registers = {name: first.register(name, quiet[name]) for name in words}
    columns = draw({name: len(bits) for name, bits in registers.items()}, 1)
    signature = Simulation(first, leaves(registers, columns))(condition[0])
    if signature in (None, 0, MASK):
        sys.exit('eco_stages: the condition %s takes no two values' % arguments.condition)

    # Every stage with the gate
    if os.path.exists(arguments.destination):
        shutil.rmtree(arguments.destination)
    os.makedirs(arguments.destination)
    left_out = []
    for _, name, file_name, _ in stages:
        stage = Stage(os.path.join(arguments.source, file_name))
        registers = {word: stage.register(word, quiet[word]) for word in words}
        qualifier = stage.register(arguments.qualifier, quiet[arguments.qualifier])[0]
        gated = gate(stage, registers, columns, signature, qualifier, registers[arguments.flag][0])
        if gated is None:
            print('eco_stages: %s left out, the condition has no net of its own there' % name)
            left_out.append(name)
            continue
        text, net = gated
        with open(os.path.join(arguments.destination, file_name), 'w') as output:
            output.write(text)

        # The gated net must now take the condition and the qualifier's complement
        check = Stage(os.path.join(arguments.destination, file_name))
        values = leaves(registers, columns)
        qualifier_values = random.Random(2).getrandbits(PATTERNS)
        values[qualifier] = qualifier_values
        wanted = signature & ~qualifier_values & MASK
        got = Simulation(check, values)(net)
        if got not in (wanted, ~wanted & MASK):
            sys.exit('eco_stages: the gate in %s does not take effect' % name)
        print('eco_stages: %s gated at %s' % (name, net))

    # The sizing stage rebuilds the condition into its loads, and the ladder
    # serves without it, so only the last stage may go.
    if left_out and left_out != [stages[-1][1]]:
        sys.exit('eco_stages: stages without the condition: %s' % ', '.join(left_out))
    kept = [line for line in ladder if not (line.startswith('stage\t') and line.split('\t')[1] in left_out)]
    with open(os.path.join(arguments.destination, 'ladder.txt'), 'w') as output:
        output.write('\n'.join(kept) + '\n')
    hints = open(os.path.join(arguments.source, 'hints.lec')).read()
    if any(re.search(r'\b%s\b' % re.escape(name), hints) for name in left_out):
        sys.exit('eco_stages: hints.lec names a stage that is left out')
    shutil.copy(os.path.join(arguments.source, 'hints.lec'), arguments.destination)


if __name__ == '__main__':
    main()
