#!/usr/bin/env python3
"""What the ring space ECO changed between two DEFs of one layout.

Every section other than SPECIALNETS must be the same, line for line: the
components, pins, nets with their wiring, vias and rows. In SPECIALNETS each
net's wiring is compared as a set of shapes, whatever their order, and only
shapes of VDD and VSS on TopMetal1 and TopMetal2, and vias between those two
layers, may differ. A DEF pair with no changed shape fails too, since the
stage then did nothing.
"""
import re
import sys
from collections import Counter

SUPPLY_NETS = {"VDD", "VSS"}
TOP_LAYERS = {"TopMetal1", "TopMetal2"}
SECTION_START = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|GROUPS|REGIONS|FILLS|"
                           r"NONDEFAULTRULES|PROPERTYDEFINITIONS|SCANCHAINS)\b")
ITEM_SPLIT = re.compile(r"\s(?=NEW\s)|\s(?=\+\s(?:ROUTED|FIXED|COVER|SHIELD)\s)")
PREFIX = re.compile(r"^(?:NEW|\+\s(?:ROUTED|FIXED|COVER|SHIELD))\s+")
NET_PROPERTY = re.compile(r"\s\+\s(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY|"
                          r"VOLTAGE|PROPERTY)\s.*$")


def fail(message):
    print(f"ring_change: FAIL: {message}")
    sys.exit(1)


def read_sections(path):
    """The DEF's lines outside SPECIALNETS in order, and SPECIALNETS' text."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    outside = []
    special = []
    section = None
    for line in lines:
        word = line.strip()
        if section is None:
            match = SECTION_START.match(word)
            if match:
                section = match.group(1)
            (special if section == "SPECIALNETS" else outside).append((section or "header, rows, tracks", line))
            continue
        if word == f"END {section}":
            (special if section == "SPECIALNETS" else outside).append((section, line))
            section = None
            continue
        (special if section == "SPECIALNETS" else outside).append((section, line))
    if section is not None:
        fail(f"{path}: section {section} has no end")
    if not special:
        fail(f"{path} has no SPECIALNETS section")
    if not any(name == "COMPONENTS" for name, _ in outside):
        fail(f"{path} has no COMPONENTS section")
    return outside, special


def via_layers(outside):
    """Each via of the VIAS section with the layers it names."""
    vias = {}
    text = " ".join(line.strip() for name, line in outside if name == "VIAS")
    for statement in text.split(";"):
        words = statement.split()
        if "-" not in words:
            continue
        name = words[words.index("-") + 1]
        layers = set()
        if "LAYERS" in words:
            start = words.index("LAYERS") + 1
            layers = set(words[start:start + 3])
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words):
                layers.add(words[index + 1])
        vias[name] = layers
    return vias


def special_shapes(special, path):
    """Each special net's shapes, as a counter of normalised items."""
    text = " ".join(line.strip() for _, line in special[1:-1])
    nets = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unparsed SPECIALNETS statement: {statement[:80]}")
        parts = ITEM_SPLIT.split(statement)
        name = parts[0].split()[1]
        items = Counter()
        for part in parts[1:]:
            item = NET_PROPERTY.sub("", PREFIX.sub("", part.strip()))
            items[" ".join(item.split())] += 1
        nets[name] = items
    return nets


def item_allowed(item, vias):
    words = item.split()
    if not words or words[0] not in TOP_LAYERS:
        return False
    last = words[-1]
    if last == ")":
        return True
    # A via: a tech via of TopVia2, or a generated via whose layers are the
    # two top metals and their cut
    if last.startswith("TopVia2"):
        return True
    return vias.get(last, set()) <= {"TopMetal1", "TopVia2", "TopMetal2"} and "TopVia2" in vias.get(last, set())


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ring_change.py RELEASED.def CHANGED.def")
    old_path, new_path = sys.argv[1], sys.argv[2]
    old_outside, old_special = read_sections(old_path)
    new_outside, new_special = read_sections(new_path)

    print(f"Ring change: {old_path} -> {new_path}")
    print(f"{'item':32} {'released':>10} {'changed':>10}  result")
    if len(old_outside) != len(new_outside):
        fail(f"the DEFs have {len(old_outside)} and {len(new_outside)} lines outside SPECIALNETS")
    sections = Counter(name for name, _ in old_outside)
    for (old_name, old_line), (new_name, new_line) in zip(old_outside, new_outside):
        if old_name != new_name or old_line != new_line:
            fail(f"section {old_name} differs: '{old_line.strip()[:80]}' against '{new_line.strip()[:80]}'")
    for name, count in sections.items():
        print(f"{name + ' lines':32} {count:>10} {count:>10}  same")

    vias = via_layers(old_outside)
    old_nets = special_shapes(old_special, old_path)
    new_nets = special_shapes(new_special, new_path)
    if set(old_nets) != set(new_nets):
        fail(f"special nets differ: {sorted(set(old_nets) ^ set(new_nets))}")
    changed = 0
    verdict = True
    for net in sorted(old_nets):
        removed = old_nets[net] - new_nets[net]
        added = new_nets[net] - old_nets[net]
        count = sum(removed.values()) + sum(added.values())
        if count == 0:
            if not old_nets[net]:
                continue
            print(f"{net + ' shapes':32} {sum(old_nets[net].values()):>10} {sum(new_nets[net].values()):>10}  same")
            continue
        changed += count
        bad = [item for item in list(removed) + list(added) if net not in SUPPLY_NETS or not item_allowed(item, vias)]
        result = "FAIL" if bad else "top metals only"
        print(f"{net + ' shapes':32} {sum(old_nets[net].values()):>10} {sum(new_nets[net].values()):>10}  "
              f"{sum(removed.values())} left, {sum(added.values())} new, {result}")
        for item in bad[:5]:
            print(f"  not allowed: {item[:100]}")
        verdict = verdict and not bad
    if changed == 0:
        fail("no supply shape changed")
    print(f"ring_change: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
