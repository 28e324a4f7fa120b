#!/bin/bash
# Run one equivalence job
set -o pipefail

# Take the job template, the folder with its inputs in in/, and the exit code that passes
template=$1
folder=$2
expect=${3:-0}
name=$(basename "$folder")

# Write the job
sed -e "s|@KIT_REF@|$PDK_ROOT/ihp-sg13g2/libs.ref|g" "$template" > "$folder/job.yaml"

# Run in the real folder, because the checker refuses a path through a symbolic link
echo "equiv: $name from $template"
start=$(date +%s)
cd "$(realpath "$folder")" || exit 5
${EQUIV:-eqcheck} --config job.yaml 2>&1 | tee equiv.log
status=$?
seconds=$(( $(date +%s) - start ))

# Report against the expected exit code
if [ "$status" -ne "$expect" ]; then
  echo "equiv: $name FAILED with exit $status where $expect was expected, after $seconds s"
  exit 1
fi
if [ "$expect" -eq 0 ]; then
  echo "equiv: $name is equivalent, in $seconds s"
else
  echo "equiv: $name was refused with exit $status as expected, in $seconds s"
fi
