#!/usr/bin/env python3
"""Write the bump positions that flow/top/pdn.tcl gives (power_sources.toml)
into the [power] table of the top's sign-off configuration."""
import re
import sys

sources, config = sys.argv[1], sys.argv[2]
with open(sources) as handle:
    block = handle.read().strip()
if not re.search(r'^sources\.VDD = \[', block, re.M) or not re.search(r'^sources\.VSS = \[', block, re.M):
    sys.exit(f"power_sources: no VDD and VSS lists in {sources}")

with open(config) as handle:
    text = handle.read()
pattern = re.compile(r'^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]', re.M | re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"power_sources: no single sources block in {config}")
with open(config, 'w') as handle:
    handle.write(pattern.sub(lambda match: block, text))
