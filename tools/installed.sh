#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# installed.sh  Presence of the tools that the make flow calls
# ---------------------------------------------------------------------------

# The tools come with the machine image and cannot be installed by CI.
missing=0
for tool in gatesyn laypnr eqcheck poppy signoff openroad; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "installed.sh: $tool is not on PATH"
        missing=1
    fi
done
exit $missing
