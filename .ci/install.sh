#!/usr/bin/env bash
# Install the packages that CI uses

set -euo pipefail

# Check the tools that the machine provides
for tool in signoff verilator iverilog yosys openroad klayout make python3 gcc; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done

# Install Python test packages
if ! python3 -c "import pytest" 2>/dev/null; then
  python3 -m pip install --quiet pytest
fi

echo "install: tools present"
