#!/bin/sh
# one line that names the commit and the layout run of the views: sh scripts/view_stamp.sh FINAL_DEF
set -e
def=$1
commit=$(git describe --always --dirty)
digest=$(sha256sum "$def" | cut -c1-16)
written=$(date -u -r "$def" +%Y-%m-%dT%H:%M:%SZ)
echo "l2t_slice views of commit $commit from the layout $def (sha256 $digest, written $written)"
