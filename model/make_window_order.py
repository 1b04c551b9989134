#!/usr/bin/env python3
# Window age order case generator

import argparse
import sys
from pathlib import Path
from random import Random

sys.path.insert(0, str(Path(__file__).resolve().parent))

from epc_model import (  # noqa: E402
    ADDRESS_CONTROL, COUNTER_NAMES, PIN_COUNT, counter_address, deskew_address, edge_request, segment_address,
    segment_entry, segment_index, time_set_address, time_set_entry)
from make_cases import CaseBuilder, package_depth  # noqa: E402

REPOSITORY = Path(__file__).resolve().parents[1]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases" / "window_order"
COMMAND = "python3 model/make_window_order.py"

# every edge of the case carries this fine code, so slot order is age order
FINE = 0x155
LARGEST_WHOLE = 32
FIRST_TIME_SET = 8
SEED = 3
PICK_TO_PORT = 10

# kinds of the last update of an age bit
BOTH = "both"
HIGH = "high"
LOW = "low"
KINDS = (BOTH, HIGH, LOW)

# weight of a pair due alone together whose entries can then be taken by one request
PAIR_WEIGHT = 0.6

# weight of each open any term on the path of a single older edge
ANY_WEIGHT = 0.5

# weight of each entry with an open pair term at the node of two older edges due together
NODE_WEIGHT = 0.2

# leaves of the two-or-more tree, and its nodes numbered from the root at 1
# so that node n at level width w holds k = n - w and has children 2n and 2n + 1
TREE_WIDTH = 32
PAIR_TERM = "pair"
ANY_TERM = "any"


def node_leaves(node):
    width = 1 << (node.bit_length() - 1)
    span = TREE_WIDTH // width
    start = (node - width) * span
    return range(start, start + span)


def leaf_path(position):
    node = (TREE_WIDTH + position) // 2
    path = []
    while node >= 1:
        path.append(node)
        node //= 2
    return path


def common_node(first, second):
    first, second = TREE_WIDTH + first, TREE_WIDTH + second
    while first != second:
        first, second = first // 2, second // 2
    return first


# Tree bins of each entry: pair terms whose two children each hold another
# entry, and any terms whose subtree holds one. Leaves are nodes 32 to 63.
def tree_bins(depth):
    pairs = set()
    terms = set()
    for entry in range(depth):
        def holds(node):
            return any(position < depth and position != entry for position in node_leaves(node))
        for node in range(1, TREE_WIDTH):
            if holds(node):
                terms.add((entry, node))
            if holds(2 * node) and holds(2 * node + 1):
                pairs.add((entry, node))
    return pairs, terms


# Any and two-or-more flags as the window's tree computes them, with one
# node's term optionally held at 0
def any_and_two(bits, stuck=None):
    any_level = [position in bits for position in range(TREE_WIDTH)]
    two_level = [False] * TREE_WIDTH
    width = TREE_WIDTH // 2
    while width >= 1:
        for k in range(width):
            both = any_level[2 * k] and any_level[2 * k + 1]
            if stuck == (PAIR_TERM, width + k):
                both = False
            two_level[k] = two_level[2 * k] or two_level[2 * k + 1] or both
            either = any_level[2 * k] or any_level[2 * k + 1]
            if stuck == (ANY_TERM, width + k):
                either = False
            any_level[k] = either
        width //= 2
    return any_level[0], two_level[0]


# W of an edge from its type, its rate class and code[15:13]
# The rate class of a request moves the block of eight W values by a step
# that depends on the type, so the two edges of one request can take W values
# far apart as long as their types differ by the right amount.
def whole_cycles(edge_type, rate_class, code_high):
    return 1 + 8 * ((rate_class + edge_type) % 4) + code_high


def edge_fields(edge_type, whole):
    block, code_high = divmod(whole - 1, 8)
    return (block - edge_type) % 4, code_high


class Edge:

    def __init__(self, order, entry, edge_type, due):
        self.order = order
        self.entry = entry
        self.edge_type = edge_type
        self.due = due


class Window:
    """Entries, age bits and picks as the interface's reorder window section states them."""

    def __init__(self, depth):
        self.depth = depth
        self.entries = [None] * depth
        self.low_is_older = {}
        self.kind = {}
        self.decided = set()
        self.picks = set()
        self.tree_pairs = set()
        self.tree_terms = set()
        self.issued = {}
        self.collisions = 0

    def free_entries(self, cycle):
        return [i for i, edge in enumerate(self.entries) if edge is None or edge.due == cycle]

    def older(self, i, j, flipped):
        # whether entry j is older than entry i
        low, high = min(i, j), max(i, j)
        bit = self.low_is_older[(low, high)] ^ ((low, high) == flipped)
        return bit if j < i else not bit

    # Held picks as the window's trees give them. The case inserts no edge with
    # W = 0, so no new edge joins the picks.
    def result(self, due, flipped=None, loose=None, stuck=None):
        first = []
        second = []
        for i in due:
            bits = {j for j in due if j != i and self.older(i, j, flipped)}
            any_older, two_older = any_and_two(bits, stuck[1:] if stuck and stuck[0] == i else None)
            if i == loose:
                two_older = False
            if not any_older:
                first.append(i)
            elif not two_older:
                second.append(i)
        slots = []
        for chosen in (first, second):
            edge_type = 0
            fine = 0
            for i in chosen:
                edge_type |= self.entries[i].edge_type
                fine |= FINE
            slots.append((bool(chosen), edge_type, fine))
        if slots[1][0] and slots[1][2] < slots[0][2]:
            slots.reverse()
        return tuple(slots)

    # Pick the due edges of one cycle and record every bit and term that the ports show.
    def select(self, cycle):
        due = [i for i, edge in enumerate(self.entries) if edge is not None and edge.due == cycle]
        if not due:
            return
        plain = self.result(due)
        by_age = sorted(due, key=lambda i: self.entries[i].order)
        expected = [(True, self.entries[i].edge_type, FINE) for i in by_age[:2]]
        expected += [(False, 0, 0)] * (2 - len(expected))
        assert list(plain) == expected, f"cycle {cycle}: picks {plain} differ from age order {expected}"
        for low in due:
            for high in due:
                if low < high and self.result(due, flipped=(low, high)) != plain:
                    self.decided.add((low, high, self.kind[(low, high)]))
        for i in due:
            if self.result(due, loose=i) != plain:
                self.picks.add(i)

        # Hold one tree term of entry i at 0 where it alone sets a flag
        for i in due:
            older = [j for j in due if j != i and self.older(i, j, None)]
            if len(older) == 2:
                node = common_node(*older)
                if (i, node) not in self.tree_pairs and self.result(due, stuck=(i, PAIR_TERM, node)) != plain:
                    self.tree_pairs.add((i, node))
            elif len(older) == 1:
                for node in leaf_path(older[0]):
                    if (i, node) not in self.tree_terms and self.result(due, stuck=(i, ANY_TERM, node)) != plain:
                        self.tree_terms.add((i, node))
        self.issued[cycle] = [self.entries[i].edge_type for i in by_age[:2]]
        self.collisions += max(0, len(due) - 2)

    def insert(self, cycle, edges):
        free = self.free_entries(cycle)
        for i in free:
            self.entries[i] = None
        places = free[:len(edges)]
        assert len(places) == len(edges), f"cycle {cycle}: no free entry"
        for edge, entry in zip(edges, places):
            assert edge.due >= cycle + 2, f"cycle {cycle}: an edge with W = 0 would join the new picks"
            edge.entry = entry
            self.entries[entry] = edge
        for entry in places:
            for other in range(self.depth):
                if other == entry:
                    continue
                low, high = min(entry, other), max(entry, other)
                if low in places and high in places:
                    self.low_is_older[(low, high)] = places[0] == low
                    self.kind[(low, high)] = BOTH
                elif entry == high:
                    self.low_is_older[(low, high)] = True
                    self.kind[(low, high)] = HIGH
                else:
                    self.low_is_older[(low, high)] = False
                    self.kind[(low, high)] = LOW
        return places


class Planner:
    """Chooses the edges of each request so that the window decides bits not yet decided."""

    def __init__(self, depth, seed):
        self.depth = depth
        self.random = Random(seed)
        self.window = Window(depth)
        self.groups = {}
        self.planned = set()
        self.planned_picks = set()
        self.planned_tree_pairs = set()
        self.planned_tree_terms = set()
        self.tree_pair_bins, self.tree_term_bins = tree_bins(depth)
        self.requests = []
        self.order = 0

    def pair_bins(self):
        return {(low, high, kind) for low in range(self.depth) for high in range(low + 1, self.depth)
                for kind in KINDS}

    def missing(self):
        return (self.pair_bins() - self.window.decided, set(range(self.depth)) - self.window.picks,
                self.tree_pair_bins - self.window.tree_pairs, self.tree_term_bins - self.window.tree_terms)

    def complete(self):
        return not any(self.missing())

    # Score the any terms that a single older edge at first opens for entry
    def term_score(self, entry, first):
        return ANY_WEIGHT * sum(1 for node in leaf_path(first) if (entry, node) not in self.planned_tree_terms)

    # Score two edges due together by the open pair terms that a younger third can decide
    def node_score(self, older):
        node = common_node(*older)
        return NODE_WEIGHT * sum(1 for entry in range(self.depth)
                                 if entry not in older and (entry, node) not in self.planned_tree_pairs)

    # Score the youngest of three at entry: its two-or-more term and the pair term of the older two
    def youngest_score(self, entry, older):
        node = common_node(*older)
        return int(entry not in self.planned_picks) + int((entry, node) not in self.planned_tree_pairs)

    # Score one new edge at entry that falls due in cycle due with the held edges already due then.
    def join_score(self, entry, due, partner=None):
        members = [self.window.entries[i] for i in self.groups.get(due, [])]
        score = 0.0
        for member in members:
            low, high = min(entry, member.entry), max(entry, member.entry)
            kind = HIGH if entry == high else LOW
            if (low, high, kind) not in self.planned:
                score += 1
        if partner is not None and (partner, entry, BOTH) not in self.planned:
            score += 1
        return score, members

    def allowed_types(self, members, youngest_over=None):
        taken = {member.edge_type for member in members}
        types = [t for t in range(8) if t not in taken]
        if youngest_over is not None:
            types = [t for t in types if t & ~youngest_over]
        return types

    # Options for a single edge at entry inserted in cycle now: (score, due, types, pick)
    def single_options(self, now, entry):
        options = []
        for whole in range(1, LARGEST_WHOLE + 1):
            due = now + 1 + whole
            members_at = self.groups.get(due, [])
            if len(members_at) >= 3:
                continue
            score, members = self.join_score(entry, due)
            types = self.allowed_types(members)
            pick = False
            youngest = self.youngest_score(entry, [member.entry for member in members]) if len(members) == 2 else 0
            if youngest:
                second = max(members, key=lambda member: member.order)
                better = self.allowed_types(members, second.edge_type)
                if better:
                    types = better
                    pick = True
                    score += youngest
            if len(members) == 1:
                low, high = sorted((entry, members[0].entry))
                if (low, high, BOTH) not in self.planned:
                    score += PAIR_WEIGHT
                score += self.term_score(entry, members[0].entry) + self.node_score([members[0].entry, entry])
            if types:
                options.append((score, due, types, pick))
        return options

    def choose(self, now, free):
        best = [(0.0, [])]
        if len(free) >= 1:
            for score, due, types, pick in self.single_options(now, free[0]):
                best.append((score + 0.01 * (due - now), [(free[0], due, types, pick)]))
        if len(free) >= 2:
            low, high = free[0], free[1]
            first_options = self.single_options(now, low)
            second_options = self.single_options(now, high)

            # both edges due together, types four apart so that one rate class serves both
            for whole in range(1, LARGEST_WHOLE + 1):
                due = now + 1 + whole
                if len(self.groups.get(due, [])) >= 2:
                    continue
                score_low, members = self.join_score(low, due)
                score_high, _ = self.join_score(high, due, partner=low)
                types = self.allowed_types(members)
                pairs = [(t, t ^ 4) for t in types if t ^ 4 in types]
                pick = False
                youngest = self.youngest_score(high, [members[0].entry, low]) if members else 0
                if youngest:
                    ordered = [pair for pair in pairs if pair[1] & ~pair[0]]
                    if ordered:
                        pairs = ordered
                        pick = True
                if not pairs:
                    continue
                if members:
                    terms = self.term_score(low, members[0].entry) + self.node_score([members[0].entry, low])
                else:
                    terms = self.term_score(high, low) + self.node_score([low, high])
                score = score_low + score_high + (youngest if pick else 0) + terms + 0.01 * whole
                best.append((score, [(low, due, pairs, pick), (high, due, None, pick)]))

            # edges due apart
            for score_low, due_low, types_low, pick_low in first_options:
                for score_high, due_high, types_high, pick_high in second_options:
                    if due_low == due_high:
                        continue
                    score = score_low + score_high + 0.01 * (due_low + due_high - 2 * now)
                    best.append((score, [(low, due_low, types_low, pick_low),
                                         (high, due_high, types_high, pick_high)]))
        top = max(score for score, _ in best)
        candidates = [plan for score, plan in best if score >= top - 1e-9]
        self.random.shuffle(candidates)
        for plan in candidates:
            typed = self.assign_types(now, plan)
            if typed is not None:
                return typed
        return []

    # Give each planned edge a type that one rate class can serve.
    def assign_types(self, now, plan):
        if not plan:
            return []
        if len(plan) == 2 and plan[1][2] is None:
            (low, due, pairs, pick), (high, _, _, _) = plan
            first_type, second_type = pairs[0]
            return [(low, due, first_type, False), (high, due, second_type, pick)]
        if len(plan) == 1:
            entry, due, types, pick = plan[0]
            return [(entry, due, types[0], pick)]
        (low, due_low, types_low, pick_low), (high, due_high, types_high, pick_high) = plan
        step = ((due_high - now - 2) // 8 - (due_low - now - 2) // 8) % 4
        for first_type in types_low:
            for second_type in types_high:
                if (second_type - first_type) % 4 == step:
                    return [(low, due_low, first_type, pick_low), (high, due_high, second_type, pick_high)]
        return None

    def plan(self, limit):
        now = 0
        while not self.complete() and now < limit:
            self.step(now, active=True)
            now += 1
        while any(edge is not None for edge in self.window.entries):
            self.step(now, active=False)
            now += 1
        while self.requests and not self.requests[-1]:
            self.requests.pop()
        return now

    def step(self, now, active):
        self.window.select(now)
        self.groups.pop(now, None)
        free = self.window.free_entries(now)
        chosen = self.choose(now, free[:2]) if active else []
        edges = []
        fields = []
        for entry, due, edge_type, pick in chosen:
            edges.append(Edge(self.order, entry, edge_type, due))
            self.order += 1
            fields.append((edge_type, due - now - 1))
        places = self.window.insert(now, edges)
        for edge, entry in zip(edges, places):
            assert edge.entry == entry
            members = self.groups.setdefault(edge.due, [])
            for other in members:
                low, high = sorted((entry, other))
                self.planned.add((low, high, self.window.kind[(low, high)]))
            members.append(entry)
            assert len(members) <= 3
            if len(members) == 2:
                self.planned_tree_terms.update((entry, node) for node in leaf_path(members[0]))
            if len(members) == 3:
                second = self.window.entries[members[1]].edge_type
                if edge.edge_type & ~second:
                    self.planned_picks.add(entry)
                    self.planned_tree_pairs.add((entry, common_node(members[0], members[1])))
        self.requests.append(fields)


def request_word(fields):
    if not fields:
        return None
    rates = set()
    edges = {}
    for slot, (edge_type, whole) in enumerate(fields):
        rate_class, code_high = edge_fields(edge_type, whole)
        assert whole_cycles(edge_type, rate_class, code_high) == whole
        rates.add(rate_class)
        for pin in range(PIN_COUNT):
            edges[(pin, slot)] = (edge_type, code_high << 13)
    assert len(rates) == 1
    return edge_request(edges, FIRST_TIME_SET + rates.pop(), pattern_start=True)


def build_case(depth, planner):
    case = CaseBuilder("window_order", depth, seed=SEED)
    used = sorted({(edge_type, *edge_fields(edge_type, whole))
                   for fields in planner.requests for edge_type, whole in fields})
    case.setup(ADDRESS_CONTROL, 0xF)

    # Clear the counters, since the testbench runs the case after other window traffic.
    for pin in range(PIN_COUNT):
        for kind in range(len(COUNTER_NAMES)):
            case.setup(counter_address(pin, kind), 0)
    for rate_class in range(4):
        case.setup(time_set_address(FIRST_TIME_SET + rate_class), time_set_entry(rate_class, 1, 0))
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), 0)
        for edge_type, rate_class, code_high in used:
            whole = whole_cycles(edge_type, rate_class, code_high)
            index = segment_index(edge_type, rate_class, code_high << 13)
            case.setup(segment_address(pin, index), segment_entry(1024 * whole + FINE, 0))
    case.start()
    for fields in planner.requests:
        word = request_word(fields)
        if word is None:
            case.idle()
        else:
            case.send(True, False, word)
    case.finish()
    return case


# Compare the reference model's ports with the window's own picks.
# A pick in cycle s of the planner, which counts from the insert, reaches the
# vernier port in cycle s + 10 of the case.
def check_ports(case, planner):
    for cycle, output in enumerate(case.outputs):
        want = planner.window.issued.get(cycle - PICK_TO_PORT, [])
        for pin in range(PIN_COUNT):
            seen = [edge.edge_type for edge in output.vernier[pin]]
            assert seen == want, f"cycle {cycle} pin {pin}: model {seen}, window {want}"
            assert all(edge.fine == FINE for edge in output.vernier[pin])
    collisions = [case.model.counters[pin][0] for pin in range(PIN_COUNT)]
    overflows = [case.model.counters[pin][1] for pin in range(PIN_COUNT)]
    assert collisions == [planner.window.collisions] * PIN_COUNT, collisions
    assert overflows == [0] * PIN_COUNT, overflows


def write_readme(directory, depth, case):
    lines = [
        "Window age order case",
        "=====================",
        "",
        "The generator model/make_window_order.py writes this file and the case files",
        "listed below, so do not edit them by hand. Regenerate them from the",
        "repository root with:",
        "",
        ".. code-block:: sh",
        "",
        f"   {COMMAND}",
        "",
        f"The case was made for EPC_WINDOW_DEPTH = {depth}. It holds {len(case.setup_writes)} setup writes",
        f"and {len(case.requests)} request cycles, and every pin receives the same edges. The",
        "requests take every pair of window entries through each of the three updates",
        "of its age bit and let the pair fall due together before either entry is",
        "taken again, in a group of two or three edges of different types, so that the",
        "bit decides the vernier word. Each entry also falls due as the youngest of",
        "three, and every term of each entry's two-or-more tree decides the word",
        "once: a pair term when the entry falls due with exactly two older edges",
        "that meet at that node, an any term when it falls due with exactly one",
        "older edge below that node.",
        "",
        f"Every edge carries fine code 0x{FINE:03x}, and its W of 1 to {LARGEST_WHOLE} follows from",
        "its type t, the rate class r of time sets 8 to 11 and code[15:13]:",
        "",
        "``W = 1 + 8 ((r + t) mod 4) + code[15:13]``",
        "",
        "The setup writes clear the counters, because the testbench replays the case",
        "after other window traffic. The files have the layout of the other replay",
        "cases.",
        "",
        "Generated files:",
        "",
    ]
    for name in ("length.hex", "setup.hex", "requests.hex", "expected.hex", "responses.hex", "counters.hex"):
        lines.append(f"* {name}")
    lines.append("")
    (directory / "README.rst").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the window age order case.")
    parser.add_argument("--output", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--depth", type=int, default=None)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--limit", type=int, default=6000)
    arguments = parser.parse_args()
    depth = arguments.depth or package_depth()

    # plan the requests
    print(f"window_order: planning for EPC_WINDOW_DEPTH = {depth}", flush=True)
    planner = Planner(depth, arguments.seed)
    cycles = planner.plan(arguments.limit)
    pairs, picks, tree_pairs, tree_terms = planner.missing()
    total = depth * (depth - 1) // 2
    full = total - len({(low, high) for low, high, kind in pairs})
    pair_nodes = len(planner.tree_pair_bins)
    any_nodes = len(planner.tree_term_bins)
    print(f"window_order: {len(planner.requests)} request cycles, {cycles} window cycles, "
          f"{full} of {total} pairs and {depth - len(picks)} of {depth} picks decided, "
          f"{pair_nodes - len(tree_pairs)} of {pair_nodes} pair nodes and "
          f"{any_nodes - len(tree_terms)} of {any_nodes} any nodes decided", flush=True)
    if any((pairs, picks, tree_pairs, tree_terms)):
        for low, high, kind in sorted(pairs):
            print(f"window_order: missed pair ({low}, {high}) after the {kind} update")
        for entry in sorted(picks):
            print(f"window_order: missed pick of entry {entry}")
        for entry, node in sorted(tree_pairs):
            print(f"window_order: missed pair term of entry {entry} at node {node}")
        for entry, node in sorted(tree_terms):
            print(f"window_order: missed any term of entry {entry} at node {node}")
        return 1

    # write the case
    case = build_case(depth, planner)
    check_ports(case, planner)
    case.save(arguments.output)
    write_readme(arguments.output, depth, case)
    print(case.summary(), flush=True)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
