#!/bin/bash
# packages the full-size runs use beyond the ci set: rumur for the model check
set -euo pipefail
missing=()
command -v rumur >/dev/null || missing+=(rumur)
if [ ${#missing[@]} -gt 0 ]; then
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -qq
    apt-get install -y -qq "${missing[@]}"
fi
