#!/usr/bin/env bash
# Fails when a tool that the flow calls is not on the path.
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
