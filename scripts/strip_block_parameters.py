#!/usr/bin/env python3
# ============================================================================
# strip_block_parameters.py : drop parameter lists from hardened block instances
# ============================================================================
"""Usage: strip_block_parameters.py MODULE IN.v OUT.v

Yosys writes a black-boxed module's instances with its parameter values, which
OpenSTA cannot read. The block is hardened with its default parameters, so the
list carries nothing and is removed. The script fails when it finds no
instance of MODULE.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    module, source, target = sys.argv[1:]
    text = open(source).read()

    pattern = re.compile(r"(\b" + re.escape(module) + r")\s*#\((?:[^()]|\([^()]*\))*\)\s*(\S+\s*\()")
    result, count = pattern.subn(r"\1 \2", text)
    if count == 0:
        sys.exit(f"no parameterised instance of {module} in {source}")

    open(target, "w").write(result)
    print(f"{count} instances of {module} written without parameters")


if __name__ == "__main__":
    main()
