#!/usr/bin/env bash
# Stage database checksums

set -uo pipefail

if (( $# != 1 )); then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi
build=$1
if [[ ! -d $build ]]; then
  echo "stage_checksums: no folder $build" >&2
  exit 1
fi

stages=(1_synth 2_floorplan 3_pins 4_pdn 5_scan 6_gpl 7_dpl 8_cts_tree 8_cts 9_grt 10_drt 11_eco 12_eco_size final)
files=()
for stage in "${stages[@]}"; do
  files+=("$stage.odb")
done
files+=(final.gds)

# Print one line per file, FILE SHA256, in stage order
missing=0
for file in "${files[@]}"; do
  if [[ ! -f $build/$file ]]; then
    echo "stage_checksums: missing $build/$file" >&2
    missing=$((missing + 1))
    continue
  fi
  sum=$(sha256sum "$build/$file" | cut -d' ' -f1)
  if [[ ! $sum =~ ^[0-9a-f]{64}$ ]]; then
    echo "stage_checksums: no checksum for $build/$file" >&2
    missing=$((missing + 1))
    continue
  fi
  printf '%s %s\n' "$file" "$sum"
done

if (( missing > 0 )); then
  echo "stage_checksums: FAIL, $missing of ${#files[@]} files missing or unread in $build" >&2
  exit 1
fi
echo "stage_checksums: ${#files[@]} files in $build" >&2
