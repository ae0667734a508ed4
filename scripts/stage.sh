#!/usr/bin/env bash
# stage.sh NAME OUTPUT [INPUT...] -- COMMAND...
#
# Runs one stage of make signoff unless it was already built from the same
# inputs. The stamp of a stage is the SHA-256 of the stage's name, of
# LSC_STAMP_ENV (tool versions and thread count) and of the content of every
# input file, in the order given; the date lines of SPEF files are left out.
# The stage is kept when OUTPUT exists and build/lsc/stamps/NAME holds the
# same stamp; otherwise its stamp is removed, COMMAND runs, and the stamp is
# written once COMMAND has succeeded and OUTPUT exists. A stage's inputs name
# the output of the stage before it, so a stage that is built again with
# another result makes every later stage run again. File dates play no part.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 1 ] || { echo "stage.sh: $name: no command after --" >&2; exit 2; }
shift

stamps=${LSC_STAMPS:-build/lsc/stamps}
mkdir -p "$stamps"

stamp_of() {
    printf 'stage %s\n%s\n' "$name" "${LSC_STAMP_ENV:-}"
    for file in "${inputs[@]}"; do
        if [ ! -f "$file" ]; then
            echo "stage $name: input $file not found" >&2
            return 1
        fi
        printf '%s ' "$(basename "$file")"
        case "$file" in
            *.spef) grep -av '^\*DATE' "$file" | sha256sum ;;
            *) sha256sum < "$file" ;;
        esac
    done
}

stamp=$(stamp_of | sha256sum | cut -c1-64)
if [ -e "$output" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$stamp" ]; then
    echo "stage $name: kept, built from the same inputs (stamp ${stamp:0:16})"
    exit 0
fi
rm -f "$stamps/$name"
echo "stage $name: running (stamp ${stamp:0:16})"
"$@"
if [ ! -e "$output" ]; then
    echo "stage $name: $output was not written" >&2
    exit 1
fi
echo "$stamp" > "$stamps/$name"
echo "stage $name: done"
