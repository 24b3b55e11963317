#!/bin/bash
# Mutated RTL copies for the proofs
set -euo pipefail

rtl=$1
out=$2

# Copy one RTL file with sed substitutions, and fail unless each one changes it
# A copy that keeps its module name stands in for the original file in a proof task.
mutate() {
  local file=$1 source=$2 module=$3 rename=$4
  shift 4
  echo "formal: writing $file from rtl/$source"
  mkdir -p "$(dirname "$out/$file")"
  cp "$rtl/$source" "$out/$file"
  if [ "$rename" = rename ]; then
    sed -i "s/^module $module /module ${module}_mutant /" "$out/$file"
  fi
  for substitution in "$@"; do
    local before
    before=$(sha256sum < "$out/$file")
    sed -i "$substitution" "$out/$file"
    if [ "$(sha256sum < "$out/$file")" = "$before" ]; then
      echo "formal: $file: '$substitution' matched nothing" >&2
      exit 1
    fi
  done
}

# Survivor 18: bit 3 of the value loaded into read_access stuck at 1
mutate arbiter_access3_high.v mctf_arbiter.v mctf_arbiter rename \
  "s/read_access <= {N{1'b0}};/read_access <= {N{1'b0}} | 5'b01000;/" \
  "s/read_access <= read_granted;/read_access <= read_granted | 5'b01000;/"

# The same bit stuck at 0, which the blend does see
mutate arbiter_access3_low.v mctf_arbiter.v mctf_arbiter rename \
  "s/read_access <= {N{1'b0}};/read_access <= {N{1'b0}} \\& 5'b10111;/" \
  "s/read_access <= read_granted;/read_access <= read_granted \\& 5'b10111;/"

# Scheduler that also marks the blend finished when level 1 is written
mutate early_finish/mctf_sched.v mctf_sched.v mctf_sched keep \
  "s/if (blend_done)$/if (blend_done || blend_level1_written)/"

# Scheduler that starts the blend again while it runs
mutate early_start/mctf_sched.v mctf_sched.v mctf_sched keep \
  "s/blend_start <= advance \& motion_full;/blend_start <= (advance | blend_en) \& motion_full;/"

# Blend that reports done once the writers reach level 1
mutate done_level1/mctf_blend.v mctf_blend.v mctf_blend keep \
  "s/end else if (active \\&\\& synthesis_finished \\&\\& luma_finished \\&\\& chroma_finished) begin/end else if (active \\&\\& luma_band == 2'd1) begin/"

# Blend that reports done one cycle after its start
mutate early_done/mctf_blend.v mctf_blend.v mctf_blend keep \
  "s/end else if (active \\&\\& synthesis_finished \\&\\& luma_finished \\&\\& chroma_finished) begin/end else if (active) begin/"
