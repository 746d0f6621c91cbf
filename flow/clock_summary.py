#!/usr/bin/env python3
import argparse
import math
import sys

from summary import Unreadable, finish, input_files, unreadable


def time(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


# SESSION FACTS
def read_facts(path):
    facts = {"sdc": [], "tree": {}, "sinks": [], "unclocked": []}
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("corner", "mode") and len(words) == 2:
                facts[key] = words[1]
            elif key == "unannotated" and len(words) == 2:
                facts[key] = int(words[1])
            elif key == "sdc":
                facts["sdc"].append(words[1:])
            elif key == "input" and len(words) == 3:
                facts.setdefault("inputs", {})[words[1]] = words[2]
            elif key == "tree" and len(words) == 3:
                facts["tree"][words[1]] = None if words[2] == "none" else time(words[2])
            elif key == "sink" and len(words) == 7:
                sink = {"name": words[1], "level": words[2], "kind": words[3], "on_tree": words[4] == "1"}
                try:
                    sink["early"], sink["late"] = time(words[5]), time(words[6])
                    sink["insertion"] = (sink["early"] + sink["late"]) / 2
                    facts["sinks"].append(sink)
                except ValueError:
                    facts["unclocked"].append(sink)
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line.strip()}")
    for key in ("corner", "mode", "unannotated", "inputs"):
        if key not in facts:
            raise Unreadable(f"{path}: no {key}")
    if not facts["sinks"] or not facts["tree"]:
        raise Unreadable(f"{path}: no clock pin or clock tree")

    # The clock path slew limit, only as the SDC's set_max_transition -clock_path gives it
    facts["limits"] = []
    for call in facts["sdc"]:
        if call[0] != "set_max_transition" or "-clock_path" not in call:
            continue
        values = []
        for word in call[1:]:
            try:
                values.append(float(word))
            except ValueError:
                pass
        if len(values) != 1:
            raise Unreadable(f"{path}: unread clock slew limit {' '.join(call)}")
        facts["limits"].append(values[0])
    return facts


def stats(sinks):
    times = sorted(sink["insertion"] for sink in sinks)
    return len(times), times[0], sum(times) / len(times), times[-1], times[-1] - times[0]


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("facts", nargs="+")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    try:
        sessions = [read_facts(path) for path in args.facts]
    except (Unreadable, OSError) as error:
        return unreadable(args.report, "clock check", error)

    say("Clock insertion and skew at every flop and macro clock pin of fw_top and its slices, flat")
    say("")
    for name, path in input_files(sessions):
        say(f"{name:<14} {path}")
    say("")
    say(f"Limits: insertion at most {args.max_insertion:.3f} ns, skew at most {args.max_skew:.3f} ns. Insertion is")
    say("the mean of the early and late arrival of the rising clock at the pin, from the clock's source.")
    say("")
    say(f"{'corner':<6} {'mode':<6} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} {'late max':>9} "
        f"{'unclocked':>9}  verdict")
    for facts in sessions:
        count, low, mean, high, skew = stats(facts["sinks"])
        late = max(sink["late"] for sink in facts["sinks"])
        verdict = []
        if high > args.max_insertion:
            verdict.append("INSERTION")
            failures.append(f"{facts['corner']} {facts['mode']}: insertion {high:.3f} ns over {args.max_insertion:.3f} ns")
        if skew > args.max_skew:
            verdict.append("SKEW")
            failures.append(f"{facts['corner']} {facts['mode']}: skew {skew:.3f} ns over {args.max_skew:.3f} ns")
        missed = len(facts["unclocked"]) + sum(not sink["on_tree"] for sink in facts["sinks"])
        if missed:
            verdict.append("UNCLOCKED")
        say(f"{facts['corner']:<6} {facts['mode']:<6} {count + len(facts['unclocked']):>6d} {low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f} "
            f"{late:9.3f} {missed:>9d}  {' '.join(verdict) or 'ok'}")

    # Clock pins that the tree does not reach
    for facts in sessions:
        missed = facts["unclocked"] + [sink for sink in facts["sinks"] if not sink["on_tree"]]
        if missed:
            failures.append(f"{facts['corner']} {facts['mode']}: {len(missed)} clock pins not reached by the clock "
                            f"tree, first {missed[0]['name']}")

    say("")
    say("BY LEVEL")
    say(f"{'corner':<6} {'mode':<6} {'level':<9} {'kind':<6} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7}  latest pin")
    for facts in sessions:
        groups = {}
        for sink in facts["sinks"]:
            groups.setdefault((sink["level"], sink["kind"]), []).append(sink)
        groups[("all", "flop")] = [sink for sink in facts["sinks"] if sink["kind"] == "flop"]
        for (level, kind), sinks in sorted(groups.items()):
            count, low, mean, high, _ = stats(sinks)
            latest = max(sinks, key=lambda sink: sink["insertion"])["name"]
            say(f"{facts['corner']:<6} {facts['mode']:<6} {level:<9} {kind:<6} {count:>6d} {low:7.3f} {mean:7.3f} "
                f"{high:7.3f}  {latest}")
        earliest = min(facts["sinks"], key=lambda sink: sink["insertion"])
        latest = max(facts["sinks"], key=lambda sink: sink["insertion"])
        say(f"{facts['corner']:<6} {facts['mode']:<6} earliest {earliest['insertion']:.3f} ns at {earliest['name']}, "
            f"latest {latest['insertion']:.3f} ns at {latest['name']}")

    say("")
    say("CLOCK SLEW")
    for facts in sessions:
        slews = [(slew, name) for name, slew in facts["tree"].items() if slew is not None]
        unread = [name for name, slew in facts["tree"].items() if slew is None]
        worst, worst_name = max(slews)
        head = (f"{facts['corner']:<6} {facts['mode']:<6} {len(facts['tree'])} pins of the tree, "
                f"worst slew {worst:.3f} ns at {worst_name}")
        if unread:
            failures.append(f"{facts['corner']} {facts['mode']}: no slew at {len(unread)} tree pins, first {unread[0]}")
        if not facts["limits"]:
            say(f"{head}; the SDC sets no set_max_transition -clock_path, so no limit was read and none is judged")
            continue
        limit = min(facts["limits"])
        over = sorted(((slew, name) for slew, name in slews if slew > limit), reverse=True)
        say(f"{head}; limit {limit:.3f} ns from set_max_transition -clock_path, {len(over)} pins over")
        for slew, name in over[:20]:
            say(f"    {name} {slew:.3f} ns")
        if over:
            failures.append(f"{facts['corner']} {facts['mode']}: clock slew over {limit:.3f} ns at {len(over)} pins")

    say("")
    say("Nets without parasitics: " + ", ".join(f"{facts['corner']} {facts['mode']} {facts['unannotated']} drivers"
                                                 for facts in sessions))
    return finish(args.report, lines, failures, "PASS  insertion and skew within the limits at every corner and mode")


if __name__ == "__main__":
    sys.exit(main())
