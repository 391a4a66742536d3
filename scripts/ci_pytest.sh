#!/usr/bin/env bash
# the model's tests; a folder without tests is not a failure, an empty run is
set -u
folders=()
for folder in model tests; do
    [ -d "$folder" ] && folders+=("$folder")
done
python3 -m pytest -q "${folders[@]}"
status=$?
if [ "$status" -eq 5 ]; then
    echo "pytest collected no test in ${folders[*]}"
fi
exit "$status"
