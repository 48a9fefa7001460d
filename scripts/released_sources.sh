#!/usr/bin/env bash
# ===========================================================================
# released_sources.sh : sources of a release commit under build/
# ===========================================================================
# scripts/released_sources.sh COMMIT FOLDER
# Writes rtl/, tb/ and the design list of COMMIT into FOLDER, with the
# list's paths moved there, and prints "ok"; anything else is an error.
set -uo pipefail

commit=$1
folder=$2

if [ -f "$folder/commit" ] && [ "$(cat "$folder/commit")" = "$commit" ]; then
    echo ok
    exit 0
fi
if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "released sources: commit $commit is not in this clone's history"
    exit 0
fi

rm -rf "$folder"
mkdir -p "$folder"
if ! git archive "$commit" rtl tb design.json | tar -x -C "$folder"; then
    echo "released sources: git archive of $commit failed"
    exit 0
fi
sed -i -E "s#\"(rtl|tb)/#\"$folder/\\1/#" "$folder/design.json"
echo "$commit" > "$folder/commit"
echo ok
