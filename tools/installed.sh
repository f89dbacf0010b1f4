#!/bin/sh
# fails unless the tools that the flow and the checks call are on PATH
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
