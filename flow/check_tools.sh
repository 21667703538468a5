#!/bin/bash
# every tool the checks use must be present; a missing one fails here, never later as a skip
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog python3 make; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
yosys -p "help read_slang" >/dev/null 2>&1 || { echo "yosys has no read_slang"; status=1; }
python3 -c "import pytest" 2>/dev/null || { echo "missing python module: pytest"; status=1; }
[ -d "${TRELLIS_DB:-/usr/local/share/trellis/database}/ECP5/LFE5U-85F" ] \
    || { echo "missing Trellis database for LFE5U-85F"; status=1; }
exit $status
