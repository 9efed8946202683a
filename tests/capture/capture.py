#!/usr/bin/env python3
"""Scan capture check of vyborg_crx: test files from a traced chain order, and the comparison."""
import argparse
import json
import os
import re
import sys

CHAINS = 10

# Every flop of the chains is compared except the SRAM read registers (8 x 32)
# and the eight write pointer first stages named below, 6,308 of 6,572. A count
# below this floor means unknown values spread from a new source, so that much
# of the capture is no longer checked.
COMPARED_FLOOR = 6300

# Known sources of an unknown RTL expectation
UNKNOWN_CAUSES = [
    (r"^u_route_fifo_\d\.rd_data\[", "SRAM read register, captures B_DOUT, which the load leaves unknown"),
    (r"^u_route_fifo_\d\.u_sync_write\.stage1\[8\]$",
     "fed by wr_gray[9r+8], which has no netlist flop (its D equals that of wr_addr[9r+8]), so the RTL leaves it unknown"),
]

INPUT_WIDTHS = {
    "fha_data": 32, "fha_sid": 2, "fha_valid": 1, "fha_strobe": 1,
    "fhb_data": 32, "fhb_sid": 2, "fhb_valid": 1, "fhb_strobe": 1,
    "axi_awaddr": 12, "axi_awvalid": 1, "axi_wdata": 32, "axi_wstrb": 4,
    "axi_wvalid": 1, "axi_bready": 1, "axi_araddr": 12, "axi_arvalid": 1,
    "axi_rready": 1,
}


class CaptureError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CaptureError(f"missing file {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def unescape(name):
    return name.replace("\\", "")


# The kit has no flop with an asynchronous set, so synthesis builds a register
# that resets to 1 ($_DFF_PN1_, $_DFFE_PN1P_) from a resetting flop with
# inverters on D and Q. Such a flop holds the register's inverse.
def stored_inverted(netlist_name):
    return re.search(r"\$_DFFE?_[NP][NP]1[NP]?_$", netlist_name) is not None


def rtl_name(netlist_name):
    """u_rate_loop/g_route\\[6\\].integ\\[15\\]$_DFF_PN0_ -> u_rate_loop.g_route[6].integ[15]"""
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", unescape(netlist_name))
    return base.replace("/", ".")


# Chain report rows: chain domain length wire_um first last
def parse_report(path):
    chains = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CaptureError(f"{path}:{number}: unreadable line: {line}")
        chain = int(fields[0])
        if chain in chains:
            raise CaptureError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {"domain": fields[1], "length": int(fields[2]), "first": fields[4], "last": fields[5]}
    if sorted(chains) != list(range(CHAINS)):
        raise CaptureError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def parse_trace(path):
    flops = {chain: [] for chain in range(CHAINS)}
    out = {}
    scan_flops = None
    others = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if fields and fields[0] == "flop" and len(fields) == 7:
            chain, position = int(fields[1]), int(fields[2])
            if position != len(flops[chain]):
                raise CaptureError(f"{path}:{number}: position {position} out of order")
            flops[chain].append({"name": fields[3], "master": fields[4],
                                 "inverted": int(fields[5]), "q_net": fields[6]})
        elif fields and fields[0] == "out" and len(fields) == 4:
            out[int(fields[1])] = {"length": int(fields[2]), "inverted": int(fields[3])}
        elif fields and fields[0] == "scan_flops" and len(fields) == 2:
            scan_flops = int(fields[1])
        elif fields and fields[0] == "other_sequential" and len(fields) == 3:
            others.append(f"{fields[1]} ({fields[2]})")
        else:
            raise CaptureError(f"{path}:{number}: unreadable line: {line}")
    if scan_flops is None or sorted(out) != list(range(CHAINS)):
        raise CaptureError(f"{path} is incomplete")
    return flops, out, scan_flops, others


def parse_pattern(path):
    seeds = {}
    inputs = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "seed" and len(fields) == 3:
                seeds[int(fields[1])] = int(fields[2], 0)
                continue
            if fields[0] == "input" and len(fields) == 3 and fields[1] in INPUT_WIDTHS:
                value = int(fields[2], 0)
                if value >> INPUT_WIDTHS[fields[1]]:
                    raise ValueError
                inputs[fields[1]] = value
                continue
        except ValueError:
            pass
        raise CaptureError(f"{path}:{number}: unreadable line: {line}")
    if sorted(seeds) != list(range(CHAINS)) or any(seed == 0 for seed in seeds.values()):
        raise CaptureError(f"{path} needs a nonzero seed for each of chains 0 to {CHAINS - 1}")
    missing = sorted(set(INPUT_WIDTHS) - set(inputs))
    if missing:
        raise CaptureError(f"{path} has no value for {', '.join(missing)}")
    return seeds, inputs


# A name can be deposited into only if its declaration is a reg
source_cache = {}


def declared_reg(net):
    match = re.match(r"(.*):(\d+)\.", net.get("attributes", {}).get("src", ""))
    if not match:
        return False
    path = match.group(1)
    if path not in source_cache:
        source_cache[path] = read_lines(path)
    return re.search(r"\breg\b", source_cache[path][int(match.group(2)) - 1]) is not None


# RTL flop bits: every alias name of each Q bit
def flop_aliases(module, types, regs_only=False):
    names = {}
    for name, net in module["netnames"].items():
        if regs_only and not declared_reg(net):
            continue
        offset = net.get("offset", 0)
        single = len(net["bits"]) == 1 and offset == 0
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append(name if single else f"{name}[{offset + index}]")
    bits = {}
    for cell in module["cells"].values():
        if re.match(types, cell["type"]):
            for bit in cell["connections"]["Q"]:
                bits[bit] = names.get(bit, [])
    return bits, names


def load_module(path):
    if not os.path.isfile(path):
        raise CaptureError(f"missing file {path}")
    with open(path) as stream:
        return json.load(stream)["modules"]["vyborg_crx"]


def prepare(arguments):
    report = parse_report(arguments.report)
    flops, out, scan_flops, others = parse_trace(arguments.chains)
    seeds, inputs = parse_pattern(arguments.pattern)
    problems = []

    # Traced chains against the chain report
    for chain in range(CHAINS):
        traced = flops[chain]
        listed = report[chain]
        if len(traced) != listed["length"]:
            problems.append(f"chain {chain}: traced {len(traced)} flops, report says {listed['length']}")
            continue
        if traced[0]["name"] != listed["first"] or traced[-1]["name"] != listed["last"]:
            problems.append(f"chain {chain}: traced {traced[0]['name']} to {traced[-1]['name']}, "
                            f"report says {listed['first']} to {listed['last']}")
    total = sum(len(traced) for traced in flops.values())
    if total != scan_flops:
        problems.append(f"{total} flops on chains, {scan_flops} scan flops in the design")
    for other in others:
        problems.append(f"sequential cell on no chain: {other}")
    if problems:
        raise CaptureError("; ".join(problems))

    # Netlist flops to RTL register bits
    rtl_module = load_module(arguments.rtl)
    rtl, _ = flop_aliases(rtl_module, r"^\$(a?dff|dffe|adffe|sdff)$")
    rtl_regs, _ = flop_aliases(rtl_module, r"^\$(a?dff|dffe|adffe|sdff)$", regs_only=True)
    rtl_bit = {}
    for bit, names in rtl.items():
        for name in names:
            rtl_bit[name] = bit
    mapped_bits = {}
    entries = []
    for chain in range(CHAINS):
        state = seeds[chain]
        for position, flop in enumerate(flops[chain]):
            state = xorshift32(state)
            entry = {"chain": chain, "position": position, "name": flop["name"],
                     "load": state & 1, "inverted": int(stored_inverted(flop["name"])), "rtl": None, "note": ""}
            name = rtl_name(flop["name"])
            if name in rtl_bit:
                entry["rtl"] = name
                if entry["inverted"] and rtl_name(flop["q_net"]) == name:
                    raise CaptureError(f"{flop['name']} should hold its register inverted, but drives its name")
            elif flop["q_net"] != "-" and rtl_name(flop["q_net"]) in rtl_bit:
                # Flops that synthesis left unnamed keep the register name on their Q net
                entry["rtl"] = rtl_name(flop["q_net"])
                entry["note"] = f"mapped through its Q net {unescape(flop['q_net'])}"
            else:
                entry["note"] = "no RTL register bit of this name"
            if entry["rtl"] is not None:
                bit = rtl_bit[entry["rtl"]]
                if entry["rtl"] not in rtl_regs.get(bit, []):
                    if not rtl_regs.get(bit):
                        raise CaptureError(f"{flop['name']}: no reg declares RTL bit {entry['rtl']}")
                    entry["rtl"] = rtl_regs[bit][0]
                if bit in mapped_bits:
                    raise CaptureError(f"{flop['name']} and {mapped_bits[bit]['name']} map to one RTL bit")
                mapped_bits[bit] = entry
            entries.append(entry)

    # RTL bits without a netlist flop take the value that synthesis of the RTL
    # gives them: its constant, or the load of the flop they were merged with.
    synthesized, synthesized_names = flop_aliases(load_module(arguments.synth), r"^\$_.*DFF")
    synthesized_bit = {}
    for bit, names in synthesized_names.items():
        for name in names:
            synthesized_bit.setdefault(name, bit)
    mapped_by_synthesized = {}
    for bit, entry in mapped_bits.items():
        if entry["rtl"] in synthesized_bit:
            mapped_by_synthesized[synthesized_bit[entry["rtl"]]] = entry
    extra = []
    for bit, names in rtl.items():
        if bit in mapped_bits:
            continue
        if not rtl_regs.get(bit):
            extra.append({"rtl": " or ".join(names), "value": None, "note": "no reg name in the RTL, left unknown"})
            continue
        name = rtl_regs[bit][0]
        targets = {synthesized_bit[alias] for alias in names if alias in synthesized_bit}
        item = {"rtl": name, "value": None, "note": ""}
        if not targets:
            item["note"] = "removed by synthesis of the RTL as unused, left unknown"
        elif targets <= {"0"} or targets <= {"1"}:
            item["value"] = int(targets.pop())
            item["note"] = f"constant {item['value']} in synthesis of the RTL"
        else:
            merged = [mapped_by_synthesized[target] for target in targets if target in mapped_by_synthesized]
            if merged:
                item["value"] = merged[0]["load"] ^ merged[0]["inverted"]
                item["note"] = f"merged with {unescape(merged[0]['name'])} in synthesis of the RTL"
            else:
                item["note"] = "no netlist flop, and no constant or merge found in synthesis of the RTL; left unknown"
        extra.append(item)

    # Load stream: after SHIFTS shifts the flop at position p holds the bit
    # applied at shift SHIFTS-1-p, inverted by every inverting link up to it
    shifts = max(len(traced) for traced in flops.values())
    words = [[0] * CHAINS for _ in range(shifts)]
    by_chain = {chain: [entry for entry in entries if entry["chain"] == chain] for chain in range(CHAINS)}
    for chain in range(CHAINS):
        parity = 0
        for position, flop in enumerate(flops[chain]):
            parity ^= flop["inverted"]
            words[shifts - 1 - position][chain] = by_chain[chain][position]["load"] ^ parity
    work = arguments.work
    with open(os.path.join(work, "capture_load.mem"), "w") as stream:
        stream.write("// Generated by tests/capture/capture.py: scan_in word per shift, bit i for chain i\n")
        for word in words:
            stream.write("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n")

    with open(os.path.join(work, "capture_inputs.svh"), "w") as stream:
        stream.write("// Generated by tests/capture/capture.py from the capture pattern\n")
        stream.write(f"localparam int SHIFTS = {shifts};\n")
        for port, width in INPUT_WIDTHS.items():
            stream.write(f"localparam logic [{width - 1}:0] {port.upper()} = {width}'h{inputs[port]:x};\n")

    # RTL state: deposits before the capture edge, readback after it
    with open(os.path.join(work, "capture_deposit.svh"), "w") as deposit, \
            open(os.path.join(work, "capture_readback.svh"), "w") as readback:
        deposit.write("// Generated by tests/capture/capture.py\n")
        readback.write("// Generated by tests/capture/capture.py\n")
        for index, entry in enumerate(entries):
            if entry["rtl"] is None:
                continue
            deposit.write(f"dut.{entry['rtl']} = 1'b{entry['load'] ^ entry['inverted']};\n")
            readback.write(f"$fdisplay(readback, \"{index} %b\", dut.{entry['rtl']});\n")
        for item in extra:
            if item["value"] is not None:
                deposit.write(f"dut.{item['rtl']} = 1'b{item['value']};\n")

    with open(os.path.join(work, "capture_map.json"), "w") as stream:
        json.dump({"entries": entries, "extra": extra, "shifts": shifts,
                   "out": {str(chain): out[chain] for chain in range(CHAINS)},
                   "inverted": {str(chain): [flop["inverted"] for flop in flops[chain]] for chain in range(CHAINS)}},
                  stream)
    mapped = sum(1 for entry in entries if entry["rtl"] is not None)
    inverted = sum(entry["inverted"] for entry in entries)
    print(f"prepare: {CHAINS} chains, {len(entries)} flops, {mapped} mapped to RTL registers "
          f"({inverted} holding them inverted), "
          f"{len(rtl)} RTL flop bits, {len(extra)} of them without a netlist flop, {shifts} shifts")


def compare(arguments):
    work = arguments.work
    with open(os.path.join(work, "capture_map.json")) as stream:
        layout = json.load(stream)
    entries = layout["entries"]
    shifts = layout["shifts"]

    rtl_state = {}
    for number, line in enumerate(read_lines(os.path.join(work, "capture_rtl_state.txt")), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or fields[1] not in ("0", "1", "x", "z"):
            raise CaptureError(f"capture_rtl_state.txt:{number}: unreadable line: {line}")
        rtl_state[int(fields[0])] = fields[1]

    words = []
    for number, line in enumerate(read_lines(os.path.join(work, "capture_unload.txt")), 1):
        if not re.fullmatch(r"[01xz]{%d}" % CHAINS, line):
            raise CaptureError(f"capture_unload.txt:{number}: unreadable line: {line}")
        words.append(line[::-1])
    if len(words) != shifts:
        raise CaptureError(f"capture_unload.txt has {len(words)} words, expected {shifts}")

    # Injected fault: the named flop's expectation is inverted
    invert = os.environ.get("CAPTURE_INVERT", "")
    if invert and not any(invert in (entry["name"], unescape(entry["name"])) for entry in entries):
        raise CaptureError(f"CAPTURE_INVERT names no flop on a chain: {invert}")

    # The flop at position p reaches scan_out after L-1-p shifts, through
    # every link behind it
    captured = {}
    for chain in range(CHAINS):
        inverted = layout["inverted"][str(chain)]
        length = len(inverted)
        parity = layout["out"][str(chain)]["inverted"]
        for position in reversed(range(length)):
            value = words[length - 1 - position][chain]
            if parity and value in "01":
                value = "1" if value == "0" else "0"
            captured[(chain, position)] = value
            parity ^= inverted[position]

    compared = 0
    changed = 0
    listed = []
    mismatches = []
    counts = {}
    for index, entry in enumerate(entries):
        name = unescape(entry["name"])
        actual = captured[(entry["chain"], entry["position"])]
        if entry["rtl"] is None:
            reason = entry["note"]
        elif index not in rtl_state:
            raise CaptureError(f"no RTL readback for {name}")
        elif rtl_state[index] not in "01":
            reason = "RTL expectation unknown, cause not classified"
            for pattern, cause in UNKNOWN_CAUSES:
                if re.search(pattern, entry["rtl"]):
                    reason = f"RTL expectation unknown: {cause}"
        else:
            expected = rtl_state[index]
            if entry["inverted"]:
                expected = "1" if expected == "0" else "0"
            if invert in (entry["name"], name):
                expected = "1" if expected == "0" else "0"
            compared += 1
            if int(expected) != entry["load"]:
                changed += 1
            if actual != expected:
                mismatches.append(f"chain {entry['chain']} position {entry['position']} {name}: "
                                  f"netlist {actual}, RTL {expected}, loaded {entry['load']}")
            continue
        counts[reason] = counts.get(reason, 0) + 1
        listed.append(f"chain {entry['chain']} position {entry['position']} {name}: {reason}, netlist {actual}")

    with open(os.path.join(work, "capture_listed.txt"), "w") as stream:
        stream.write("# Captured bits not compared, with the reason\n")
        stream.write("\n".join(listed) + "\n")
        stream.write("# RTL register bits without a netlist flop, and the value given to them\n")
        for item in layout["extra"]:
            stream.write(f"{item['rtl']}: {item['note']}\n")
    with open(os.path.join(work, "capture_mismatches.txt"), "w") as stream:
        stream.write("\n".join(mismatches) + ("\n" if mismatches else ""))

    print(f"flops on chains      {len(entries)}")
    print(f"compared             {compared}, {changed} of them changed by the capture")
    for reason, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"listed               {count:5d}  {reason}")
    print(f"mismatches           {len(mismatches)}")
    print(f"RTL bits w/o flop    {len(layout['extra'])}, "
          f"{sum(1 for item in layout['extra'] if item['value'] is None)} left unknown")
    for line in mismatches[:10]:
        print(f"mismatch: {line}")

    summary = f"{CHAINS} chains, {len(entries)} flops, {compared} compared, {len(listed)} listed, {len(mismatches)} mismatches"
    if compared + len(listed) != len(entries):
        raise CaptureError(f"counts do not add up: {summary}")
    if mismatches:
        raise CaptureError(f"{summary}, see {os.path.join(work, 'capture_mismatches.txt')}")
    if compared < COMPARED_FLOOR:
        raise CaptureError(f"{summary}, below the floor of {COMPARED_FLOOR} compared")
    print(f"SCAN CAPTURE PASS: {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--report")
    parser.add_argument("--pattern")
    parser.add_argument("--rtl")
    parser.add_argument("--synth")
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
        else:
            compare(arguments)
    except CaptureError as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
