#!/bin/sh
set -e

# OUTPUT COMMAND INPUT...
output=$1
command=$2
shift 2
stamp=$output.sha256

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stage: missing input $input" >&2
        exit 1
    fi
done

# The stage is skipped while its output exists and the content of its inputs
# and its command match the last successful run.
digest=$( { printf '%s\n' "$command"; sha256sum "$@" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage: $output is up to date"
    exit 0
fi

echo "stage: making $output"
mkdir -p "$(dirname "$output")"
rm -f "$stamp"
sh -c "$command"
if [ ! -f "$output" ]; then
    echo "stage: $output was not written" >&2
    exit 1
fi
echo "$digest" > "$stamp"
