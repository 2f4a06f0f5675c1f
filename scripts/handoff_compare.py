#!/usr/bin/env python3
# Hand-off timing comparison

import argparse
import json
import sys

CHECKS = ["setup", "hold"]


# Read one session's facts, which must end with an end line
def read_facts(path):
    facts = {"worst": {}, "ports": {}, "references": []}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("corner", "mode") and len(fields) == 2:
                facts[kind] = fields[1]
            elif kind == "worst" and len(fields) == 5:
                facts["worst"][fields[1]] = (float(fields[2]), fields[3], float(fields[4]))
            elif kind == "port" and len(fields) == 6:
                group, check, port, slack, endpoint = fields[1:]
                value = None if slack == "none" else float(slack)
                facts["ports"][(group, check, port)] = (value, endpoint)
            elif kind == "reference" and len(fields) == 5:
                facts["references"].append(fields[1:])
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                sys.exit(f"handoff check: cannot read line {number} of {path}: {line.strip()}")
    if not ended or "corner" not in facts:
        sys.exit(f"handoff check: {path} is incomplete")
    return facts


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off set's timing with the sign-off and its model.")
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json")
    parser.add_argument("--signoff-tolerance-pct", type=float, required=True)
    parser.add_argument("--model-tolerance-ps", type=float, required=True)
    parser.add_argument("--model-pessimism-ps", type=float,
                        help="how much less slack than flat timing a model may read (default: the tolerance)")
    parser.add_argument("--flat", nargs="*", default=[])
    parser.add_argument("--flat-reference", nargs="*", default=[],
                        help="flat timing at a corner that the sign-off does not time, read only for the models")
    parser.add_argument("--model", nargs="*", default=[])
    args = parser.parse_args()
    pessimism = args.model_tolerance_ps if args.model_pessimism_ps is None else args.model_pessimism_ps
    if not args.flat and not args.flat_reference:
        sys.exit("handoff check: no flat timing given")

    with open(args.signoff) as source:
        figures = json.load(source).get("figures", {})
    passed = 0
    failed = 0

    # Flat timing of the set, against the sign-off where it times the corner
    flats = {}
    for path, signed_off in [(path, True) for path in args.flat] + [(path, False) for path in args.flat_reference]:
        facts = read_facts(path)
        mode = facts.get("mode")
        corner = facts["corner"]
        flats[(mode, corner)] = facts
        for check in CHECKS:
            if check not in facts["worst"]:
                sys.exit(f"handoff check: no worst {check} in {path}")
            slack, clock, period = facts["worst"][check]
            if not signed_off:
                print(f"handoff check: flat {check} {mode} {corner}: {slack:.2f} ps, not compared, "
                      f"the sign-off does not time {corner}")
                continue
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                print(f"handoff check: FAIL {check} {mode} {corner}: the sign-off report has no {key}")
                failed += 1
                continue
            signed = figures[key] * 1000.0
            tolerance = args.signoff_tolerance_pct / 100.0 * period
            difference = slack - signed
            verdict = "pass" if abs(difference) <= tolerance else "FAIL"
            print(f"handoff check: {verdict} {check} {mode} {corner}: flat {slack:.2f} ps, sign-off {signed:.2f} ps, "
                  f"difference {difference:+.2f} ps, tolerance {tolerance:.2f} ps "
                  f"({args.signoff_tolerance_pct:g}% of {clock}, {period:.0f} ps)")
            if verdict == "pass":
                passed += 1
            else:
                failed += 1

    # Block model against the flat timing of the same ports
    for path in args.model:
        model = read_facts(path)
        corner = model["corner"]
        mode = model.get("mode")
        flat = flats.get((mode, corner))
        if flat is None:
            sys.exit(f"handoff check: no flat {mode} timing at {corner} to compare {path} with")
        groups = list(dict.fromkeys(key[0] for key in flat["ports"]))
        if not groups:
            sys.exit(f"handoff check: the flat {mode} timing at {corner} has no port")
        missing = sorted(set(key[0] for key in model["ports"]) - set(groups))
        if missing:
            sys.exit(f"handoff check: {path} has port groups that the flat timing lacks: {', '.join(missing)}")
        for group in groups:
            for check in CHECKS:
                keys = sorted(key for key in flat["ports"] if key[:2] == (group, check))
                if not keys:
                    sys.exit(f"handoff check: no {group} {check} port in the flat {mode} timing at {corner}")
                bad = []
                largest = None
                for key in keys:
                    if key not in model["ports"]:
                        bad.append((key[2], "the model times no such port"))
                        continue
                    flat_slack = flat["ports"][key][0]
                    model_slack = model["ports"][key][0]
                    if flat_slack is None or model_slack is None:
                        if flat_slack is not model_slack:
                            bad.append((key[2], f"flat {flat_slack}, model {model_slack}"))
                        continue
                    difference = model_slack - flat_slack
                    if largest is None or abs(difference) > abs(largest[1]):
                        largest = (key[2], difference)
                    if difference > args.model_tolerance_ps or -difference > pessimism:
                        bad.append((key[2], f"flat {flat_slack:.2f} ps, model {model_slack:.2f} ps, "
                                            f"difference {difference:+.2f} ps"))
                extra = sorted(key for key in model["ports"] if key[:2] == (group, check) and key not in flat["ports"])
                bad += [(key[2], "the flat timing has no such port") for key in extra]

                timed = [key for key in keys if flat["ports"][key][0] is not None]
                flat_worst = min(timed, key=lambda key: flat["ports"][key][0])
                model_timed = [key for key in keys if model["ports"].get(key, (None,))[0] is not None]
                model_worst = min(model_timed, key=lambda key: model["ports"][key][0]) if model_timed else None
                summary = f"flat worst {flat['ports'][flat_worst][0]:.2f} ps at {flat_worst[2]}"
                if model_worst:
                    summary += f", model worst {model['ports'][model_worst][0]:.2f} ps at {model_worst[2]}"
                if largest:
                    summary += f", largest port difference {largest[1]:+.2f} ps at {largest[0]}"
                verdict = "FAIL" if bad else "pass"
                print(f"handoff check: {verdict} model {mode} {corner} {group} {check}: {summary}, "
                      f"{len(keys)} ports, tolerance {args.model_tolerance_ps:g} ps"
                      + (f", {pessimism:g} ps pessimistic" if pessimism != args.model_tolerance_ps else ""))
                for port, text in bad:
                    print(f"handoff check: FAIL model {mode} {corner} {group} {check} {port}: {text}")
                if bad:
                    failed += 1
                else:
                    passed += 1

    print(f"handoff check: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
