#!/bin/bash
# packages the full-size runs use beyond the ci set: rumur for the model check,
# rsvg-convert for the placement picture
set -euo pipefail
missing=()
command -v rumur >/dev/null || missing+=(rumur)
command -v rsvg-convert >/dev/null || missing+=(librsvg2-bin)
if [ ${#missing[@]} -gt 0 ]; then
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -qq
    apt-get install -y -qq "${missing[@]}"
fi
