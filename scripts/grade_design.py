#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

SOURCE = Path("design.json")
CLOCK = "clk_core"


def grade_period(config_path, config):
    periods = {}
    for mode in config.get("mode", []):
        value = mode.get("vars", {}).get("CORE_PERIOD_NS")
        if value is None:
            raise ValueError(f"{config_path}: mode {mode.get('name')} sets no CORE_PERIOD_NS")
        periods.setdefault(float(value), value)
    if len(periods) != 1:
        raise ValueError(f"{config_path}: modes give {len(periods)} periods for {CLOCK}: {sorted(periods)}")
    return periods.popitem()


def core_clock(design, path):
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"{path}: {len(clocks)} clocks on port {CLOCK}")
    return clocks[0]


def main():
    parser = argparse.ArgumentParser(
        description="Writes a speed grade's design file from design.json with the period of its modes, "
                    "or checks design.json against a configuration that names it.")
    parser.add_argument("config", type=Path, help="sign-off configuration of the grade")
    parser.add_argument("--period", action="store_true", help="print the grade's clk_core period and stop")
    args = parser.parse_args()
    try:
        config = tomllib.loads(args.config.read_text())
        period, text = grade_period(args.config, config)
        if args.period:
            print(text)
            return 0
        target = Path(config["design"])
        design = json.loads(SOURCE.read_text())
        clock = core_clock(design, SOURCE)

        # the source itself is only compared
        if target.resolve() == SOURCE.resolve():
            if clock["period_ns"] != period or clock["target_ns"] != period:
                raise ValueError(f"{SOURCE}: {CLOCK} period {clock['period_ns']} ns, target {clock['target_ns']} ns, "
                                 f"{args.config} runs at {text} ns")
            print(f"grade_design: {SOURCE} at {text} ns, as {args.config}")
            return 0

        clock["period_ns"] = period
        clock["target_ns"] = period
        # written only when its text changes, and by rename, so that a run
        # that reads it meanwhile sees a whole file
        text_out = json.dumps(design, indent=2) + "\n"
        if target.is_file() and target.read_text() == text_out:
            print(f"grade_design: {target} unchanged, {CLOCK} at {text} ns")
            return 0
        target.parent.mkdir(parents=True, exist_ok=True)
        partial = target.with_name(target.name + ".partial")
        partial.write_text(text_out)
        partial.replace(target)
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"grade_design: FAIL: {error}")
        return 1
    print(f"grade_design: {target} from {SOURCE}, {CLOCK} at {text} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
