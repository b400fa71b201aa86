#!/usr/bin/env bash
# ==============================================================================
# run_stage.sh  Rerun a flow stage when its inputs' content changes
# ==============================================================================
# Usage: run_stage.sh STAMP LOG 'INPUT FILES' 'SETTINGS' 'OUTPUT FILES' COMMAND...
# A stage is skipped when the digest of its inputs, settings and tool versions
# equals the one stored at STAMP by its last good run and its outputs exist.

set -euo pipefail

stamp=$1
log=$2
inputs=$3
settings=$4
outputs=$5
shift 5

# Input digest
digest() {
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "run_stage: missing input $file" >&2
        exit 1
      fi
      printf '%s %s\n' "$(basename "$file")" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "$settings"
    openroad -version 2>/dev/null | head -n 1
    yosys -V 2>/dev/null
  } | sha256sum | cut -d' ' -f1
}

current=$(digest)

# Up-to-date check
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  missing=0
  for file in $outputs; do
    [ -f "$file" ] || missing=1
  done
  if [ $missing -eq 0 ]; then
    echo "$(basename "$stamp"): inputs unchanged, stage kept"
    exit 0
  fi
fi

# Run
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
echo "$(basename "$stamp"): done in $(( $(date +%s) - start )) s" | tee -a "$log"

for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "run_stage: $file was not written" | tee -a "$log"
    exit 1
  fi
done
echo "$current" > "$stamp"
