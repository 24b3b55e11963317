#!/bin/bash
# Stage fingerprint
# usage: fingerprint.sh FINGERPRINT SETTINGS INPUT...
set -euo pipefail

fingerprint=$1
settings=$2
shift 2
stage=$(basename "$fingerprint" .inputs)

# Hash scripts and constraints without their comment lines, other inputs whole
# A comment is then corrected without rebuilding the layout. A line that starts with '#'
# inside a quoted Tcl string would count as a comment here too, and the flow has none.
for input in "$@"; do
  case $input in
    *.tcl | *.sdc | *.py)
      hash=$({ grep -v '^[[:space:]]*#' "$input" || true; } | sha256sum | cut -d ' ' -f 1)
      echo "$hash  $input (without comment lines)"
      ;;
    *)
      sha256sum "$input"
      ;;
  esac
done > "$fingerprint.new"
echo "$settings" >> "$fingerprint.new"

# Keep the stage when nothing changed
if cmp -s "$fingerprint.new" "$fingerprint"; then
  rm "$fingerprint.new"
  exit 0
fi

# Take over a fingerprint of whole files, as written before comments were left out,
# when every input is still byte for byte the same. Its date is kept, so the stage stays.
if [ -f "$fingerprint" ] && { sha256sum "$@"; echo "$settings"; } | cmp -s - "$fingerprint"; then
  touch -r "$fingerprint" "$fingerprint.new"
  mv "$fingerprint.new" "$fingerprint"
  echo "flow: fingerprint of $stage taken over, inputs unchanged"
  exit 0
fi

mv "$fingerprint.new" "$fingerprint"
echo "flow: inputs of $stage changed"
