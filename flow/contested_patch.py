#!/usr/bin/env python3
"""Gate-level patch for the contested flag, on the production revision's routed netlist.

The flag needs the arbiter's pairwise index comparisons, its claims, first-round losses,
fallbacks and second-round wins. All of these already exist as nets of the arbiter. We find
them by simulating the netlist with random register contents, biased so that lanes often
share a segment and a score, and by comparing each net's values with the specification's
terms computed from the same register contents. The patch then adds only the OR of the
rivals' claims, the AR and PRD registers of the flag, and the output gate.
"""

import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

LANES = 5
VECTORS = 8192
SB_STAGE_BIT = (7 - 2) * LANES  # lane_valid[STAGE_SB] in the flattened [9:2][4:0] pipeline
CHOICE = {"bucket": (0, 6), "index": (6, 5), "score": (11, 8), "valid": (19, 1)}
RESULT_BITS = 16  # matched [15], second_used [14], index, entry
WORD_BITS = 32
MATCHED_BIT = 26
CONTESTED_BIT = 27

FLOP = "SDFHx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
AND_OR_3 = "AO222x2_ASAP7_75t_L"
AND_OR_1 = "AO21x1_ASAP7_75t_L"
AND_OR_FINAL = "AO32x1_ASAP7_75t_L"
OUTPUT_GATE = "NOR2x1_ASAP7_75t_L"


class PatchError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        run(args)
    except PatchError as error:
        print(f"contested_patch: {error}")
        return 1
    return 0


def run(args):
    instances, assigns, ports = netsim.read_netlist(args.netlist)
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    cells = {cell for cell, _, _ in instances}
    libraries = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    if not libraries:
        raise PatchError(f"no Liberty files in {args.liberty}")
    functions = netsim.read_liberty(libraries, cells)
    simulation = netsim.Simulation(instances, assigns, functions, VECTORS)
    mask = simulation.mask
    rng = random.Random(args.seed)

    # Every net without a gate driving it is a source: registers, clock gates, macros, ports
    nets = set(ports)
    for _, _, pins in instances:
        nets.update(pins.values())
    for net in sorted(nets):
        if net not in simulation.driver:
            simulation.set(net, rng.getrandbits(VECTORS))

    def output_of(register):
        if register not in by_name:
            raise PatchError(f"no register {register} in {args.netlist}")
        return by_name[register][1]["QN"]

    def biased(bits, values):
        masks = [0] * bits
        for vector in range(VECTORS):
            value = rng.choice(values)
            for bit in range(bits):
                if value >> bit & 1:
                    masks[bit] |= 1 << vector
        return masks

    def likely(probability):
        value = 0
        for vector in range(VECTORS):
            if rng.random() < probability:
                value |= 1 << vector
        return value

    # Arbiter inputs: few distinct indices and scores, so that claims meet and scores tie
    choice = {}
    lane_valid = []
    for lane in range(LANES):
        for kind in ("best", "second"):
            fields = {"valid": [likely(0.85)], "index": biased(5, [0, 1, 2, 3]),
                      "score": biased(8, [0, 1, 2, 3, 200]), "bucket": biased(6, list(range(64)))}
            for field, (low, width) in CHOICE.items():
                for bit in range(width):
                    register = f"g_lane[{lane}].u_select.{kind}[{low + bit}]$_DFF_P_"
                    simulation.set(output_of(register), mask ^ fields[field][bit])
            choice[lane, kind] = fields
        lane_valid.append(likely(0.85))
        simulation.set(output_of(f"lane_valid[{SB_STAGE_BIT + lane}]$_SDFF_PP0_"), mask ^ lane_valid[-1])
    unreached = simulation.run()
    if unreached:
        raise PatchError(f"{len(unreached)} gates were never evaluated (a loop or an unknown cell)")

    terms = specification_terms(choice, lane_valid, mask)

    # The netlist's own arbitration must agree with the terms, or the register map is wrong.
    values = simulation.values
    for lane in range(LANES):
        matched = by_name[f"u_arbiter.lane_result[{RESULT_BITS * lane + 15}]$_DFF_P_"][1]["D"]
        second = by_name[f"u_arbiter.lane_result[{RESULT_BITS * lane + 14}]$_DFF_P_"][1]["D"]
        if values[matched] != terms["first_win"][lane] | terms["second_win"][lane]:
            raise PatchError(f"lane {lane}: the matched register's input disagrees with the rule")
        if values[second] != terms["second_win"][lane]:
            raise PatchError(f"lane {lane}: the second_used register's input disagrees with the rule")

    # Nets by value; clock and scan nets never match a term
    by_value = {}
    for net, value in values.items():
        if net in simulation.driver:
            by_value.setdefault(value, []).append(net)
    finder = NetFinder(by_value, mask)
    patch = Patch()

    # AR: contested = claim(i) & !lose1(i) & OR(claim(j) & same_best) | win2(i) & OR(fb(j) & same_second)
    for lane in range(LANES):
        best_terms = []
        second_terms = []
        for other in range(LANES):
            if other == lane:
                continue
            pair = tuple(sorted((lane, other)))
            best_terms.append((finder.positive(patch, f"claim({other})", terms["claim"][other]),
                               finder.positive(patch, f"same_best{pair}", terms["same_best"][pair])))
            second_terms.append((finder.positive(patch, f"fb({other})", terms["fallback"][other]),
                                 finder.positive(patch, f"same_second{pair}", terms["same_second"][pair])))
        best_shared = patch.sum_of_pairs(f"best_shared_{lane}", best_terms)
        second_shared = patch.sum_of_pairs(f"second_shared_{lane}", second_terms)
        claim = finder.positive(patch, f"claim({lane})", terms["claim"][lane])
        kept = finder.positive(patch, f"!lose1({lane})", mask ^ terms["first_lose"][lane])
        second_win = finder.positive(patch, f"win2({lane})", terms["second_win"][lane])
        next_state = patch.gate(f"contested_next_{lane}", AND_OR_FINAL,
                                {"A1": claim, "A2": kept, "A3": best_shared, "B1": second_win, "B2": second_shared})
        ar_output = patch.flop(f"u_arbiter.contested[{lane}]$_DFF_P_", next_state,
                               near=f"u_arbiter.lane_result[{RESULT_BITS * lane + 15}]$_DFF_P_")

        # PRD: the register keeps the flag's true value, so the AR register's QN is inverted
        prd_input = patch.gate(f"contested_ar_{lane}", INVERTER, {"A": ar_output})
        prd_output = patch.flop(f"contested_prd[{lane}]$_DFF_P_", prd_input,
                                near=f"lane_output[{7 * lane + 6}]$_DFF_P_")

        # OUT: bit 27 = matched bit's input & contested, as NOR of their complements
        matched_register = f"u_output.out_data[{WORD_BITS * lane + MATCHED_BIT}]"
        matched_input = register_input(by_name, matched_register)
        not_matched = finder.positive(patch, f"!{matched_register}.D", mask ^ values[matched_input])
        output_input = patch.gate(f"contested_out_{lane}", OUTPUT_GATE, {"A": not_matched, "B": prd_output})
        flag_register = find_register(by_name, f"u_output.out_data[{WORD_BITS * lane + CONTESTED_BIT}]")
        tie_net = by_name[flag_register][1]["D"]
        tie = [name for cell, name, pins in instances if cell.startswith("TIELO") and pins.get("L") == tie_net]
        if len(tie) != 1:
            raise PatchError(f"{flag_register}: its D is not a lone tie cell's output")
        patch.reconnect(flag_register, "D", output_input)
        patch.remove(tie[0])

    write_tcl(patch, args.tcl)
    write_report(patch, finder, args.report, args.netlist)
    print(f"contested_patch: {len(patch.cells)} gates, {len(patch.flops)} registers, "
          f"{len(patch.reconnections)} pins reconnected, {len(patch.removed)} tie cells removed")


def register_input(by_name, prefix):
    return by_name[find_register(by_name, prefix)][1]["D"]


def find_register(by_name, prefix):
    found = [name for name, (cell, pins) in by_name.items() if name.startswith(prefix + "$") and "CLK" in pins]
    if len(found) != 1:
        raise PatchError(f"{len(found)} registers named {prefix}")
    return found[0]


def specification_terms(choice, lane_valid, mask):
    """claim, win1, lose1, fb, win2 and the index comparisons, as the specification states them."""
    def field(lane, kind, name):
        return choice[lane, kind][name]

    def equal(a, b):
        result = mask
        for x, y in zip(a, b):
            result &= mask ^ (x ^ y)
        return result

    def at_most(a, b):
        less = 0
        same = mask
        for x, y in reversed(list(zip(a, b))):
            less |= same & (mask ^ x) & y
            same &= mask ^ (x ^ y)
        return less | same

    def keeps(kind, i, j):
        if i < j:
            return at_most(field(i, kind, "score"), field(j, kind, "score"))
        return mask ^ at_most(field(j, kind, "score"), field(i, kind, "score"))

    claim = [lane_valid[i] & field(i, "best", "valid")[0] for i in range(LANES)]
    same_best = {}
    same_second = {}
    for i in range(LANES):
        for j in range(i + 1, LANES):
            same_best[i, j] = equal(field(i, "best", "index"), field(j, "best", "index"))
            same_second[i, j] = equal(field(i, "second", "index"), field(j, "second", "index"))

    def pair(table, i, j):
        return table[min(i, j), max(i, j)]

    first_win, first_lose, fallback = [], [], []
    for i in range(LANES):
        win = claim[i]
        taken = 0
        for j in range(LANES):
            taken |= claim[j] & equal(field(i, "second", "index"), field(j, "best", "index"))
            if j != i:
                win &= (mask ^ (claim[j] & pair(same_best, i, j))) | keeps("best", i, j)
        first_win.append(win)
        first_lose.append(claim[i] & (mask ^ win))
        fallback.append(first_lose[i] & field(i, "second", "valid")[0] & (mask ^ taken))
    second_win = []
    for i in range(LANES):
        win = fallback[i]
        for j in range(LANES):
            if j != i:
                win &= (mask ^ (fallback[j] & pair(same_second, i, j))) | keeps("second", i, j)
        second_win.append(win)
    return {"claim": claim, "same_best": same_best, "same_second": same_second, "first_win": first_win,
            "first_lose": first_lose, "fallback": fallback, "second_win": second_win}


class NetFinder:
    """Existing nets by function; a term found only as a complement gets one shared inverter."""

    def __init__(self, by_value, mask):
        self.by_value = by_value
        self.mask = mask
        self.found = []

    def positive(self, patch, label, value):
        direct = sorted(self.by_value.get(value, []), key=preference)
        if direct:
            self.note(label, direct[0], "as is")
            return direct[0]
        complement = sorted(self.by_value.get(self.mask ^ value, []), key=preference)
        if complement:
            net = patch.inverter_of(complement[0])
            self.note(label, complement[0], f"inverted into {net}")
            return net
        raise PatchError(f"no net carries {label}")


    def note(self, label, net, use):
        if all(found[0] != label for found in self.found):
            self.found.append((label, net, use))


def preference(net):
    # the synthesized net before repair buffers, then by name
    return (not net.startswith("_"), net)


class Patch:
    def __init__(self):
        self.cells = []
        self.flops = []
        self.reconnections = []
        self.removed = []
        self.inverters = {}

    def net_name(self, name):
        # instances and nets share one name space in Verilog
        return "eco_contested_net_" + name

    def gate(self, name, master, inputs):
        output = self.net_name(name)
        pins = dict(inputs)
        pins["Y"] = output
        self.cells.append(("eco_contested_" + name, master, pins))
        return output

    def inverter_of(self, net):
        if net not in self.inverters:
            self.inverters[net] = self.gate(f"not_{len(self.inverters)}", INVERTER, {"A": net})
        return self.inverters[net]

    def sum_of_pairs(self, name, pairs):
        if len(pairs) != 4:
            raise PatchError(f"{name}: {len(pairs)} rivals, the mapping is for four")
        partial = self.gate(name + "_a", AND_OR_3, {"A1": pairs[0][0], "A2": pairs[0][1], "B1": pairs[1][0],
                                                   "B2": pairs[1][1], "C1": pairs[2][0], "C2": pairs[2][1]})
        return self.gate(name, AND_OR_1, {"A1": pairs[3][0], "A2": pairs[3][1], "B": partial})

    def flop(self, name, data, near):
        output = self.net_name(name.split("$")[0].replace(".", "_").replace("[", "_").replace("]", ""))
        self.flops.append((name, FLOP, {"D": data, "QN": output}, near))
        return output

    def reconnect(self, instance, pin, net):
        self.reconnections.append((instance, pin, net))

    def remove(self, instance):
        self.removed.append(instance)


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(patch, path):
    with open(path, "w") as file:
        file.write("# Generated by flow/contested_patch.py from the production netlist; do not edit\n")
        file.write("set patch_cells {\n")
        for name, master, pins in patch.cells:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
            file.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        file.write("}\nset patch_flops {\n")
        for name, master, pins, near in patch.flops:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
            file.write(f"  {{{tcl_word(name)} {master} {{{connections}}} {tcl_word(near)}}}\n")
        file.write("}\nset patch_reconnections {\n")
        for instance, pin, net in patch.reconnections:
            file.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        file.write("}\nset patch_removed {\n")
        for instance in patch.removed:
            file.write(f"  {tcl_word(instance)}\n")
        file.write("}\n")


def write_report(patch, finder, path, netlist):
    with open(path, "w") as file:
        file.write(f"# Generated by flow/contested_patch.py from {netlist}\n")
        file.write("terms found as nets:\n")
        for label, net, use in finder.found:
            file.write(f"  {label:24s} {net} {use}\n")
        file.write(f"gates {len(patch.cells)}, registers {len(patch.flops)}, "
                   f"reconnected pins {len(patch.reconnections)}, removed tie cells {len(patch.removed)}\n")
        for name, master, pins in patch.cells:
            file.write(f"  gate {name} {master} " + " ".join(f"{p}={n}" for p, n in pins.items()) + "\n")
        for name, master, pins, near in patch.flops:
            file.write(f"  register {name} {master} " + " ".join(f"{p}={n}" for p, n in pins.items())
                       + f" beside {near}\n")
        for instance, pin, net in patch.reconnections:
            file.write(f"  reconnect {instance}/{pin} to {net}\n")
        for instance in patch.removed:
            file.write(f"  remove {instance}\n")


if __name__ == "__main__":
    sys.exit(main())
