#!/usr/bin/env bash
# Free space under a folder against what a run needs, in GB. A landing run
# fills build/ with the layouts of both grades, revision 2 and the sign-off
# groups: 11 GB at the end of the clean-clone run of 9e4a361. Without that
# room a later step stops with a write error and every step after it fails.
set -u
need_gb=${1:?usage: disk_space.sh GB [FOLDER]}
folder=${2:-build}
line=$(df -Pk "$folder" 2>/dev/null | awk 'NR == 2 {print $4}')
case $line in
  ''|*[!0-9]*)
    echo "FAIL disk-space: no free space read for $folder"
    exit 1
    ;;
esac
free_gb=$((line / 1048576))
if [ "$free_gb" -lt "$need_gb" ]; then
  echo "FAIL disk-space: $free_gb GB free under $folder, the run needs $need_gb GB"
  exit 1
fi
echo "PASS disk-space: $free_gb GB free under $folder, the run needs $need_gb GB"
