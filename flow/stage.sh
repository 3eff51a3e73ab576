#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh
# Runs a flow stage when the content of its inputs changed
# ----------------------------------------------------------------------------

# The stamp holds a hash of the inputs' content, the values and the command,
# so a build folder restored with new timestamps reruns nothing.

set -euo pipefail

name=$1
out_dir=$2
shift 2

inputs=()
outputs=()
values=()
mode=""
while [[ $# -gt 0 ]]; do
  case $1 in
    -i) mode=inputs ;;
    -o) mode=outputs ;;
    -v) mode=values ;;
    --) shift; break ;;
    *)
      case $mode in
        inputs)  inputs+=("$1") ;;
        outputs) outputs+=("$1") ;;
        values)  values+=("$1") ;;
        *) echo "stage.sh: unexpected argument $1" >&2; exit 2 ;;
      esac ;;
  esac
  shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: no command for $name" >&2; exit 2; }

stamp_dir=$out_dir/stamps
log_dir=$out_dir/logs
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name.sha

# Input hash
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "stage.sh: $name: missing input $file" >&2; exit 1; }
done
input_hash=$(
  {
    for file in "${inputs[@]}"; do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "${values[@]}" "$*"
  } | sha256sum | cut -d' ' -f1
)

# Up-to-date test
if [[ -f $stamp ]] && [[ $(head -n1 "$stamp") == "$input_hash" ]]; then
  missing=0
  for file in "${outputs[@]}"; do
    [[ -f $file ]] || missing=1
  done
  if [[ $missing -eq 0 ]]; then
    echo "$name: up to date"
    exit 0
  fi
fi

# Run
rm -f "$stamp"
echo "$name: running, log in $log_dir/$name.log"
start=$(date +%s)
set +e
env "${values[@]}" /usr/bin/time -f "%e s %M kB" -o "$log_dir/$name.time" "$@" > "$log_dir/$name.log" 2>&1
status=$?
set -e
end=$(date +%s)
if [[ $status -ne 0 ]]; then
  tail -n 30 "$log_dir/$name.log"
  echo "$name: FAILED (exit $status) after $((end - start)) s" >&2
  exit 1
fi
for file in "${outputs[@]}"; do
  [[ -f $file ]] || { echo "$name: FAILED, no output $file" >&2; exit 1; }
done

# Stamp: input hash, then the output hashes that later stages hash in turn
{
  echo "$input_hash"
  for file in "${outputs[@]}"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$stamp"
echo "$name: done in $(cut -d' ' -f1 "$log_dir/$name.time") s, peak $(cut -d' ' -f3 "$log_dir/$name.time") kB"
