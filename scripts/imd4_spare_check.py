#!/usr/bin/env python3
# ============================================================================
# imd4_spare_check.py  Spare check for chains that end on buffers
# ============================================================================
# Takes the arguments of spare_check.py. The lane's chains end on the
# buffer that drives each scan output, which the released check would
# pass through like a repair buffer and then miss as the chain's tail.
# Those tail buffers are given a master name of their own here, so that
# every trace stops at them, and the check runs unchanged otherwise.
import sys
from pathlib import Path

import spare_check

TAIL_PREFIX = "TAIL_"


def chain_tails(path):
    """Instances that end a chain, as the chain list names them."""
    if not Path(path).exists():
        return set()
    last = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit() and fields[1].isdigit():
            last[fields[0]] = (spare_check.unescape(fields[2]), fields[4])
    return {name for name, clock in last.values() if clock == "-"}


def main():
    chains = sys.argv[sys.argv.index("--chains") + 1] if "--chains" in sys.argv[:-1] else ""
    tails = chain_tails(chains)
    read_lef = spare_check.read_lef
    read_def = spare_check.read_def

    def lef_with_tails(paths):
        masters = read_lef(paths)
        for name in list(masters):
            if spare_check.repeater(name):
                masters[TAIL_PREFIX + name] = masters[name]
        return masters

    def def_with_tails(path, with_nets=True):
        layout = read_def(path, with_nets)
        for name in tails:
            component = layout.components.get(name)
            if component is not None and spare_check.repeater(component[0]):
                layout.components[name] = (TAIL_PREFIX + component[0],) + component[1:]
        return layout

    spare_check.read_lef = lef_with_tails
    spare_check.read_def = def_with_tails
    spare_check.main()


if __name__ == "__main__":
    main()
