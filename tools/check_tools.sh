#!/usr/bin/env bash
# design tools that make ci calls, at the versions of tools/README.rst
for tool in gatesyn laypnr eqcheck; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
