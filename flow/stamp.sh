#!/bin/sh
# ============================================================================
# stamp.sh    Content stamp that changes only with its inputs
# ============================================================================

# Usage: stamp.sh STAMP KEY FILE...
# The stamp is rewritten only when the key or a file's content differs, so
# make reruns a stage for new content and never for a newer date alone.

set -e

stamp=$1
key=$2
shift 2

# Two makes may judge one stamp at once, so each writes its own new copy
new="$stamp.new.$$"
{ echo "$key"; sha256sum "$@"; } | sha256sum > "$new"

if cmp -s "$new" "$stamp"; then
    rm "$new"
else
    mv "$new" "$stamp"
fi
