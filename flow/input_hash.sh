#!/bin/sh
# ==========================================================================
# input_hash.sh: content hash of one stage's inputs
# ==========================================================================

# input_hash.sh STAMP SETTINGS SECTION FILE..
# Rewrites STAMP only when the hash changes, so that make reruns a stage
# for a change of content and not for a fresh checkout's dates. Of the
# level's settings only the preamble and the stage's own section count.

set -e
stamp=$1
settings=$2
section=$3
shift 3

mkdir -p "$(dirname "$stamp")"
temporary="$stamp.new"

{
  printf '%s\n' "$TOOL_VERSIONS" "$SIGNOFF_MODE" "$THREADS"
  awk -v section="$section" '
    /^# -+$/           { ruled = 1; next }
    ruled && /^# /     { inside = ($0 == "# " section); seen = 1; ruled = 0; next }
    { ruled = 0 }
    !seen || inside    { print }
  ' "$settings"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "input_hash.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$temporary"

if cmp -s "$temporary" "$stamp"; then
  rm -f "$temporary"
else
  mv "$temporary" "$stamp"
fi
