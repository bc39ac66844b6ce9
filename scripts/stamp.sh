#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

# The stamp is rewritten only when the inputs' content changes, so make
# redoes a stage after an edit and not after a mere touch.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh=$(sha256sum "$@")
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$fresh" ]]; then
  printf '%s\n' "$fresh" > "$stamp"
fi
