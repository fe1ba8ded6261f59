#!/bin/bash
# Required tools

missing=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad klayout yosys; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool at $(command -v "$tool")"
  else
    echo "tools: required tool $tool is missing"
    missing=1
  fi
done
exit $missing
