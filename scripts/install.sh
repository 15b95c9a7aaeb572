#!/bin/bash
set -euo pipefail

# TOOLS FROM THE MACHINE IMAGE
missing=0
for tool in signoff verilator yosys yosys-abc sby openroad iverilog python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "install: $tool is not on PATH"
    missing=1
  fi
done

# DEBIAN PACKAGES
packages=""
command -v tclsh >/dev/null || packages="$packages tcl"
command -v z3 >/dev/null || packages="$packages z3"
command -v rst2html >/dev/null || python3 -c "import docutils" 2>/dev/null || packages="$packages python3-docutils"
if [ -n "$packages" ]; then
  apt-get update
  apt-get install -y $packages
fi

if [ "$missing" != 0 ]; then
  echo "install: the EDA tools above come with the machine image and cannot be installed here"
  exit 1
fi
