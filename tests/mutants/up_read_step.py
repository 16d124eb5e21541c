import re
import sys

# one induction step of the frozen partition against the mutant: the registers of the two copies share one
# value, except those that the windows let differ, and the result must hold one cycle later
source, names, target = sys.argv[1:4]

with open(source) as handle:
    header = handle.readline().split()
    if header[0] != "aag":
        sys.exit("not an ASCII AIGER file: " + source)
    maximum, input_count, latch_count, output_count, and_count = map(int, header[1:6])
    inputs = [int(handle.readline()) for _ in range(input_count)]
    latches = []
    for _ in range(latch_count):
        fields = handle.readline().split()
        if len(fields) > 2 and fields[2] != "0":
            sys.exit("latch with a start value other than zero")
        latches.append((int(fields[0]), int(fields[1])))
    outputs = [int(handle.readline()) for _ in range(output_count)]
    gates = {}
    for _ in range(and_count):
        left, right_0, right_1 = map(int, handle.readline().split())
        gates[left >> 1] = (right_0, right_1)

latch_names = {}
output_names = {}
with open(names) as handle:
    for line in handle:
        kind, index, bit, name = line.split(None, 3)
        name = name.strip().lstrip("\\")
        if kind == "latch":
            latch_names.setdefault(int(index), []).append((name, int(bit)))
        elif kind == "output":
            output_names[name] = int(index)

for name in ("psum_equal", "shared", "loaded"):
    if name not in output_names:
        sys.exit("no output " + name)

# registers that may differ, by any of their names
differing = re.compile(r"^(u_control\.capture_up_0|u_[gv]0\.u_ram\.rd_out|[gv]0_word|"
                       r"g_group\[[0-7]\]\.u_group\.g_lane\[[0-3]\]\.u_lane\.(weight|product_low|product_high|sum))$")

copies = {}
side_of = {}
differs = set()
for index, aliases in latch_names.items():
    for name, bit in aliases:
        for prefix, side in (("u_gold.", 0), ("u_mutant.", 1)):
            if name.startswith(prefix):
                copies.setdefault((name[len(prefix):], bit), [set(), set()])[side].add(index)
                side_of.setdefault(index, set()).add(side)
                if differing.match(name[len(prefix):]):
                    differs.add(index)

# a latch that both copies name was merged by synthesis and is shared already
partner = {}
for (name, bit), (gold, mutant) in copies.items():
    if len(gold) > 1 or len(mutant) > 1:
        sys.exit("register %s bit %d names more than one latch" % (name, bit))
    if not gold or not mutant or gold == mutant:
        continue
    gold, = gold
    mutant, = mutant
    if partner.setdefault(gold, mutant) != mutant:
        sys.exit("latch %d pairs with two latches" % gold)

pairs = []
differing_pairs = []
differing_bits = 0
for gold, mutant in partner.items():
    if side_of[gold] != {0} or side_of[mutant] != {1}:
        sys.exit("latch %d or %d is named by both copies" % (gold, mutant))
    if gold in differs or mutant in differs:
        differing_bits += 1
        differing_pairs.append((gold, mutant))
    else:
        pairs.append((gold, mutant))

expected = 1 + 2 * 128 + 2 * 128 + 32 * (8 + 12 + 12 + 32)
if differing_bits != expected:
    sys.exit("found %d register bits that may differ, expected %d" % (differing_bits, expected))

# the window register that says where each of them agrees
by_name = {}
for index, aliases in latch_names.items():
    for name, bit in aliases:
        by_name[(name, bit)] = index


def window(gold):
    for name, bit in latch_names[gold]:
        match = differing.match(name[len("u_gold."):])
        if match:
            break
    register = match.group(1)
    if register.startswith("u_control") or register.startswith("u_"):
        return by_name[("u_gold.u_control.capture_up_0", 0)]
    if register.endswith("_word"):
        return by_name[("g_window[0].u_window.word_ok", 0)]
    group = register[len("g_group["):len("g_group[") + 1]
    kind = {"weight": "weight_ok", "product_low": "product_ok", "product_high": "product_ok", "sum": "sum_ok"}[match.group(2)]
    return by_name[("g_window[%s].u_window.%s" % (group, kind), 0)]


# new network with structural hashing
nodes = []
table = {}
new_inputs = []


def new_input():
    nodes.append(None)
    literal = 2 * len(nodes)
    new_inputs.append(literal)
    return literal


def conjunction(a, b):
    if a > b:
        a, b = b, a
    if a == 0:
        return 0
    if a == 1:
        return b
    if a == b:
        return a
    if a ^ 1 == b:
        return 0
    key = (a, b)
    if key not in table:
        nodes.append(key)
        table[key] = 2 * len(nodes)
    return table[key]


def disjunction(a, b):
    return conjunction(a ^ 1, b ^ 1) ^ 1


def difference(a, b):
    return disjunction(conjunction(a, b ^ 1), conjunction(a ^ 1, b))


def frame(values, roots):
    # values maps old variables to new literals, filled in for every gate below the roots
    stack = [root >> 1 for root in roots]
    while stack:
        variable = stack[-1]
        if variable in values:
            stack.pop()
            continue
        right_0, right_1 = gates[variable]
        pending = [r >> 1 for r in (right_0, right_1) if (r >> 1) not in values]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        values[variable] = conjunction(values[right_0 >> 1] ^ (right_0 & 1), values[right_1 >> 1] ^ (right_1 & 1))


def value(values, literal):
    return values[literal >> 1] ^ (literal & 1)


# current state
current = {0: 0}
for literal in inputs:
    current[literal >> 1] = new_input()
for index, (literal, _) in enumerate(latches):
    current[literal >> 1] = new_input()
for gold, mutant in pairs:
    current[latches[mutant][0] >> 1] = current[latches[gold][0] >> 1]

# a register that may differ takes the frozen value wherever its window is set, and any value elsewhere,
# which is exactly the set of states that the windows allow
own = {}
for gold, mutant in differing_pairs:
    own[mutant] = current[latches[mutant][0] >> 1]


def allowed(values):
    for gold, mutant in differing_pairs:
        agrees = values[latches[window(gold)][0] >> 1]
        same = values[latches[gold][0] >> 1]
        values[latches[mutant][0] >> 1] = disjunction(conjunction(agrees, same), conjunction(agrees ^ 1, own[mutant]))


allowed(current)
roots = [latch[1] for latch in latches] + outputs
frame(current, roots)

assumption = conjunction(value(current, outputs[output_names["shared"]]), value(current, outputs[output_names["loaded"]]))
failure = value(current, outputs[output_names["psum_equal"]]) ^ 1
for gold, mutant in pairs:
    failure = disjunction(failure, difference(value(current, latches[gold][1]), value(current, latches[mutant][1])))


# the windows one cycle later, each case of its update taken with its registers set, which leaves the
# two copies the same logic wherever they must agree
def latch_variable(name):
    return latches[by_name[(name, 0)]][0] >> 1


def window_cases(gold):
    for name, bit in latch_names[gold]:
        match = differing.match(name[len("u_gold."):])
        if match:
            break
    register = match.group(1)
    if register.startswith("u_"):
        return []
    if register.endswith("_word"):
        return [["u_gold.u_control.capture_up_0"]]
    group = register[len("g_group["):len("g_group[") + 1]
    control = "u_gold.g_group[%s].u_group." % group
    window_name = "g_window[%s].u_window." % group
    if match.group(2) == "weight":
        return [[control + "select_down"], [control + "select_bank"], [window_name + "word_ok"]]
    if match.group(2) == "sum":
        return [[window_name + "product_ok", control + "first"], [window_name + "product_ok", window_name + "sum_ok"]]
    return [[window_name + "weight_ok"]]


cases = {}
for gold, mutant in differing_pairs:
    key = tuple(tuple(case) for case in window_cases(gold))
    cases.setdefault(key, []).append((gold, mutant))

for key, members in cases.items():
    guard = value(current, latches[window(members[0][0])][1])
    if not key:
        for gold, mutant in members:
            same = difference(value(current, latches[gold][1]), value(current, latches[mutant][1])) ^ 1
            failure = disjunction(failure, conjunction(guard, same ^ 1))
        continue
    covered = 0
    for case in key:
        taken = 1
        forced = {0: 0}
        for literal in inputs:
            forced[literal >> 1] = current[literal >> 1]
        for literal, _ in latches:
            forced[literal >> 1] = current[literal >> 1]
        for gold, mutant in differing_pairs:
            forced[latches[mutant][0] >> 1] = own[mutant]
        for name in case:
            taken = conjunction(taken, current[latch_variable(name)])
            forced[latch_variable(name)] = 1
        allowed(forced)
        frame(forced, [latches[index][1] for pair in members for index in pair])
        covered = disjunction(covered, taken)
        for gold, mutant in members:
            same = difference(value(forced, latches[gold][1]), value(forced, latches[mutant][1])) ^ 1
            failure = disjunction(failure, conjunction(taken, same ^ 1))
    failure = disjunction(failure, difference(guard, covered))

bad = conjunction(assumption, failure)
shared_output = outputs[output_names["shared"]]

# start of zeros, where the windows and registers are all clear
start = {0: 0}
for literal in inputs:
    start[literal >> 1] = new_input()
for literal, _ in latches:
    start[literal >> 1] = 0
frame(start, [shared_output])
start_shared = value(start, shared_output)

# inputs first, then the gates in the order made, which is topological
number = {}
for literal in new_inputs:
    number[literal >> 1] = len(number) + 1
for position, key in enumerate(nodes):
    if key is not None:
        number[position + 1] = len(number) + 1


def renumbered(literal):
    return 2 * number[literal >> 1] + (literal & 1) if literal > 1 else literal


def encoded(delta):
    out = bytearray()
    while delta >= 0x80:
        out.append((delta & 0x7F) | 0x80)
        delta >>= 7
    out.append(delta)
    return out


with open(target, "wb") as handle:
    gate_count = len(nodes) - len(new_inputs)
    handle.write(b"aig %d %d 0 2 %d\n" % (len(nodes), len(new_inputs), gate_count))
    handle.write(b"%d\n%d\n" % (renumbered(bad), renumbered(start_shared ^ 1)))
    body = bytearray()
    for position, key in enumerate(nodes):
        if key is not None:
            left = 2 * number[position + 1]
            right_0, right_1 = sorted((renumbered(key[0]), renumbered(key[1])), reverse=True)
            body += encoded(left - right_0)
            body += encoded(right_0 - right_1)
    handle.write(bytes(body))

print("%d register pairs shared, %d bits that may differ, %d gates in the step" %
      (len(pairs), differing_bits, len(nodes) - len(new_inputs)))
