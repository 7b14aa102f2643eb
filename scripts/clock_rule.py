#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from def_reader import DefError, kit_lefs, read_def, read_lef

TREE_STAGES = ((r"^(BUF|HB)", "A", "Y", 0), (r"^ICG", "CLK", "GCLK", 0))
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")


def load_kind(design, macros, instance, pin):
    master = design.components[instance].master
    if re.match(r"^(BUF|HB)", master) and pin == "A" or master.startswith("ICG") and pin == "CLK":
        return "tree"
    if REGISTER.match(master) and pin == "CLK":
        return "sink"
    if macros[master].kind.startswith("BLOCK") and pin.lower().endswith("clk"):
        return "sink"
    return "other"


def classify(design, macros, clock):
    start = design.port_nets.get(clock)
    if start is None:
        raise DefError(f"{design.path}: port {clock} has no net")
    classes = {}
    for net in design.walk(start, macros, TREE_STAGES):
        kinds = {load_kind(design, macros, instance, pin) for instance, pin in design.loads(net, macros)}
        if any(port != clock for port in design.nets[net].ports):
            kinds.add("other")
        if "sink" in kinds:
            classes[net] = "leaf"
        elif kinds == {"tree"}:
            classes[net] = "above"
        else:
            classes[net] = "other"
    return classes


def lengths(design, nets):
    total = collections.Counter()
    for net in nets:
        total.update(design.nets[net].wires)
    return total


def print_lengths(design, name, total):
    for layer in sorted(total, key=lambda layer: (len(layer), layer)):
        print(f"{name} {layer} {design.um(total[layer]):.1f}")
    print(f"{name} total {design.um(sum(total.values())):.1f}")


def main():
    parser = argparse.ArgumentParser(description="the non-default rule on the clock nets above the leaves")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rule", required=True, help="name of the non-default rule")
    parser.add_argument("--require", action="store_true", help="fail on a net above the leaves without the rule")
    parser.add_argument("--clock", default="gpu_clk")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7", help="for the kit's LEF")
    parser.add_argument("--show", type=int, default=10)
    options = parser.parse_args()

    try:
        macros = read_lef(kit_lefs(options.platform))
        design = read_def(options.def_path, wires=True)
        classes = classify(design, macros, options.clock)
    except DefError as error:
        sys.exit(f"check clock rule FAIL: {error}")

    above = sorted(net for net, kind in classes.items() if kind == "above")
    leaves = sorted(net for net, kind in classes.items() if kind == "leaf")
    others = sorted(net for net, kind in classes.items() if kind == "other")
    with_rule = [net for net in above if design.nets[net].rule == options.rule]
    without = [net for net in above if design.nets[net].rule != options.rule]
    leaves_with = [net for net in leaves if design.nets[net].rule == options.rule]

    print(f"clock_rule_def {options.def_path}")
    print(f"clock_rule_name {options.rule}")
    print(f"clock_rule_defined {'yes' if options.rule in design.rules else 'no'}")
    print(f"clock_rule_nets_above {len(above)}")
    print(f"clock_rule_nets_with {len(with_rule)}")
    print(f"clock_rule_nets_without {len(without)}")
    for net in without[:options.show]:
        print(f"clock_rule_net_without {net} {design.nets[net].rule or '-'}")
    print(f"clock_rule_leaf_nets {len(leaves)}")
    print(f"clock_rule_leaf_nets_with {len(leaves_with)}")
    print(f"clock_rule_other_nets {len(others)}")
    for net in others[:options.show]:
        print(f"clock_rule_other_net {net}")
    print_lengths(design, "clock_rule_length_um", lengths(design, with_rule))
    print_lengths(design, "clock_above_length_um", lengths(design, above))
    print_lengths(design, "clock_leaf_length_um", lengths(design, leaves))

    if not options.require:
        print("check clock rule: report only")
        return
    failures = 0
    for passed, text in (
            (options.rule in design.rules, f"rule {options.rule} is defined in NONDEFAULTRULES"),
            (len(above) > 0, f"{len(above)} clock nets above the leaves from {options.clock}"),
            (not without, f"every clock net above the leaves has {options.rule}, {len(without)} do not")):
        print(f"check {'pass' if passed else 'FAIL'} {text}")
        failures += not passed
    if failures:
        print(f"check clock rule: {failures} failures")
        sys.exit(1)
    print("check clock rule: passed")


if __name__ == "__main__":
    main()
