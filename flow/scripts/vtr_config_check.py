#!/usr/bin/env python3
# Vt recovery configuration check

# The sign-off command lets no included file's key be set again, so each vtr configuration is a copy of
# its level's configuration with its own files, frozen table and goals (and, at the top, the tile's vtr
# views). Every other key must stay equal to the level's, or the two would judge different budgets.

import sys
import tomllib

OWN_KEYS = {"files", "frozen", "goal", "macro", "vars"}


def main(base_path, vtr_path):
    try:
        base = tomllib.load(open(base_path, "rb"))
        vtr = tomllib.load(open(vtr_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"vtr_config_check: FAIL: {error}")
    differing = [key for key in sorted(set(base) | set(vtr))
                 if key not in OWN_KEYS and base.get(key) != vtr.get(key)]
    for key in differing:
        print(f"vtr_config_check: {vtr_path} differs from {base_path} in {key}")
    if differing:
        sys.exit("vtr_config_check: FAIL")
    print(f"vtr_config_check: {vtr_path} matches {base_path} outside {', '.join(sorted(OWN_KEYS))}")
    print("vtr_config_check: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: vtr_config_check.py BASE.toml VTR.toml")
    main(sys.argv[1], sys.argv[2])
