#!/usr/bin/env bash
# Free disk under a folder against what a run needs
# Usage: disk_check.sh FOLDER NEED_GB
# Fails when the folder's file system has less than NEED_GB free, and when
# the free space can't be read.
set -u
folder=${1:?folder}
need=${2:?need in GB}

case $need in
  ''|*[!0-9]*) echo "disk: need '$need' is not a whole number of GB; FAIL"; exit 1 ;;
esac
[ -d "$folder" ] || { echo "disk: no folder $folder; FAIL"; exit 1; }

# POSIX output: one header line, then one line with the free 1024-byte blocks
free_kb=$(df -P -k "$folder" 2>/dev/null | awk 'NR == 2 { print $4 }')
case $free_kb in
  ''|*[!0-9]*) echo "disk: free space of $folder not read; FAIL"; exit 1 ;;
esac

free_gb=$(( free_kb / 1048576 ))
if [ "$free_gb" -lt "$need" ]; then
  echo "disk: $free_gb GB free under $folder, the run needs $need GB; FAIL"
  exit 1
fi
echo "disk: $free_gb GB free under $folder, the run needs $need GB; pass"
