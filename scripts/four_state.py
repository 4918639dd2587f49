#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state.py : four-state reset simulation of the final netlist
# ------------------------------------------------------------------------------

import argparse
import os
import sys

# Keep the repository free of compiled modules
sys.dont_write_bytecode = True

from scan_shift import CheckError, prepare_netlist, simulate, verdict


def main():
    parser = argparse.ArgumentParser(description="Check that reset from all-X leaves no control output unknown.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    try:
        netlist = os.path.join(arguments.build, "four_state_netlist.v")
        prepare_netlist(arguments.netlist, netlist)
        output = simulate("four_state", "four_state_tb.v", netlist, arguments.build, arguments.timeout)
        passed = verdict("four_state", output)
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
