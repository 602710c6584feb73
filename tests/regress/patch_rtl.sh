#!/bin/bash
# Copies rtl/ into a scratch folder and applies a patch there:
#   patch_rtl.sh OUT PATCH
set -u

rm -rf "$1" && mkdir -p "$1" && cp -r rtl "$1/" && patch -s -p1 -d "$1" < "$2"
