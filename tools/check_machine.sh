#!/bin/bash
# Machine tools check

# Fail naming each tool that the flow and the checks call and no package registry serves
missing=()
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout yosys; do
    command -v "$tool" >/dev/null || missing+=("$tool")
done
[ -f "${FLOW_HOME:-/nonexistent}/platforms/asap7/config.mk" ] || missing+=("FLOW_HOME with the asap7 platform")
python3 -c 'import sys; sys.exit(sys.version_info < (3, 11))' || missing+=("Python 3.11 or later")
if [ ${#missing[@]} -gt 0 ]; then
    echo "machine: missing ${missing[*]}" >&2
    exit 1
fi
echo "machine: every tool present"
