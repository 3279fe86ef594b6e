#!/usr/bin/env bash
# Fails when a tool that the build runs is not installed
status=0
for command in signoff gatesyn laypnr poppy eqcheck verilator openroad; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command" >&2
    status=1
  fi
done
exit $status
