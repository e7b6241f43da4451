#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

if len(sys.argv) != 2:
    sys.exit("usage: supplies.py DATABASE")
database = sys.argv[1]

# Every supply pin of every cell and macro must sit on VDD or VSS, and each
# net must pass the grid's own connectivity check.
script = f"""
read_db {database}
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    set kind [[$iterm getMTerm] getSigType]
    if {{$kind ne "POWER" && $kind ne "GROUND"}} {{
      continue
    }}
    set net [$iterm getNet]
    set expected [expr {{$kind eq "POWER" ? "VDD" : "VSS"}}]
    if {{$net eq "NULL" || [$net getName] ne $expected}} {{
      incr loose
      if {{$loose <= 20}} {{
        puts "LOOSE [$inst getName]/[[$iterm getMTerm] getName]"
      }}
    }}
  }}
}}
puts "LOOSE-COUNT $loose"
foreach net {{VDD VSS}} {{
  if {{[$block findNet $net] eq "NULL"}} {{
    puts "MISSING $net"
    continue
  }}
  if {{[catch {{check_power_grid -net $net}} message]}} {{
    puts "GRID-FAIL $net $message"
  }} else {{
    puts "GRID-OK $net"
  }}
}}
"""
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
    handle.write(script)
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                        capture_output=True, text=True, timeout=900)
os.unlink(handle.name)
log = result.stdout + result.stderr

failures = []
for line in log.splitlines():
    if line.startswith(("LOOSE ", "GRID-FAIL", "MISSING")) or "PSM-0069" in line or "unconnected" in line.lower():
        print(f"      {line}")
counts = [line.split()[1] for line in log.splitlines() if line.startswith("LOOSE-COUNT")]
if result.returncode != 0 or not counts:
    print(log[-3000:])
    sys.exit("FAIL  supplies: the session did not finish")
loose = int(counts[0])
grid_ok = sorted(line.split()[1] for line in log.splitlines() if line.startswith("GRID-OK"))
print(("ok    " if loose == 0 else "FAIL  ") + f"{loose} supply pins off VDD and VSS")
print(("ok    " if grid_ok == ["VDD", "VSS"] else "FAIL  ") + f"grid connected on {', '.join(grid_ok) or 'no net'}")
sys.exit(0 if loose == 0 and grid_ok == ["VDD", "VSS"] else 1)
