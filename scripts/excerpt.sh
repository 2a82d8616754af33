#!/usr/bin/env bash
# ==========================================================================
# excerpt.sh : a run's log with paths relative to the checkout
# ==========================================================================

# Usage: scripts/excerpt.sh LOG [LOG ...] > runs/NAME.txt
# The sign-off command and the flow print absolute paths: the build folder
# is a link to a cache folder of the machine, and the checkout lies where
# the session put it. Run records quote logs with both given relative to
# the checkout (build/..., scripts/...), so that they read the same on any
# machine. The build folder's real path is read from the link.

set -euo pipefail
cd "$(dirname "$0")/.."
checkout=$(pwd -P)
if [ -e build ]; then
    real_build=$(readlink -f build)
else
    real_build=$checkout/build
fi
for log in "$@"; do
    if [ ! -r "$log" ]; then
        echo "excerpt: cannot read $log" >&2
        exit 1
    fi
    sed -e "s|$real_build/|build/|g" -e "s|$real_build\b|build|g" \
        -e "s|$checkout/||g" "$log"
done
