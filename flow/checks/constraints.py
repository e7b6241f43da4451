#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

if len(sys.argv) < 3:
    sys.exit("usage: constraints.py DATABASE SDC...")
database, sdcs = sys.argv[1], sys.argv[2:]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = os.environ.get("MACROS", "").split()
if not macros:
    sys.exit("constraints: MACROS is not set")

# Each mode is read in a session of its own; check_setup then lists every
# unconstrained endpoint, unclocked register, missing port delay and loop.
failures = 0
for sdc in sdcs:
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in macros]
    script = "\n".join([f"read_db {database}"]
                       + [f"read_liberty {library}" for library in libraries]
                       + ["puts CHECK-SDC-BEGIN",
                          f"read_sdc {sdc}",
                          "puts CHECK-SDC-END",
                          "puts CHECK-SETUP-BEGIN",
                          "check_setup -verbose",
                          "puts CHECK-SETUP-END"]) + "\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                            capture_output=True, text=True, timeout=900)
    os.unlink(handle.name)
    log = result.stdout + result.stderr
    if result.returncode != 0 or "CHECK-SETUP-END" not in log:
        print(log[-3000:])
        print(f"FAIL  {sdc}: the session did not finish")
        failures += 1
        continue

    reading = log[log.index("CHECK-SDC-BEGIN"):log.index("CHECK-SDC-END")]
    unmatched = [line for line in reading.splitlines()
                 if re.search(r"not found|matches nothing|no objects|Error|\[WARNING", line)]
    setup = log[log.index("CHECK-SETUP-BEGIN") + len("CHECK-SETUP-BEGIN"):log.index("CHECK-SETUP-END")]
    problems = [line for line in setup.splitlines() if line.strip()]
    for line in unmatched:
        print(f"      {line}")
    for line in problems[:40]:
        print(f"      {line}")
    if len(problems) > 40:
        print(f"      ... {len(problems) - 40} more lines")
    clean = not unmatched and not problems
    print(("ok    " if clean else "FAIL  ") + f"{sdc}: {len(unmatched)} constraints that match nothing, "
          f"{len(problems)} lines from check_setup")
    failures += 0 if clean else 1

sys.exit(1 if failures else 0)
