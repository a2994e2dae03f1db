#!/bin/bash
# Merge equal registers of the two copies before the property engine runs
# The miter's copies share most of their registers, and the engine alone does
# not find that in the time given, so signal correspondence runs first.
args=("$@")
for index in "${!args[@]}"; do
  args[$index]=$(printf '%s' "${args[$index]}" | sed 's/strash; pdr/strash; \&get; \&scorr; \&put; pdr/')
done
exec yosys-abc "${args[@]}"
