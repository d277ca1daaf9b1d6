#!/bin/bash
# Unit test wrapper
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
make --no-print-directory -C "$here" test faults BUILD="${BUILD:-$root/build}/unit/sram"
