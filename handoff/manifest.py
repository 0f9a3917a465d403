#!/usr/bin/env python3
#==============================================================================
# manifest.py
# Checksums of the hand-off views
#==============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as channel:
        for block in iter(lambda: channel.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'git {" ".join(arguments)}: {result.stderr.strip()}')
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description='Checksums of the hand-off views and their commit')
    parser.add_argument('--folder', required=True, help='hand-off folder')
    parser.add_argument('--out', required=True, help='manifest to write')
    options = parser.parse_args()

    # Source commit
    try:
        commit = git('rev-parse', 'HEAD')
        changes = git('status', '--porcelain', '--untracked-files=no')
    except (OSError, RuntimeError) as error:
        print(f'manifest: no commit: {error}')
        return 1
    state = 'clean' if not changes else f'{len(changes.splitlines())} tracked files changed since the commit'

    # Views
    manifest = os.path.abspath(options.out)
    rows = []
    for root, _, names in os.walk(options.folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) == manifest:
                continue
            rows.append((os.path.relpath(path, options.folder), os.path.getsize(path), sha256(path)))
    rows.sort()
    if not rows:
        print(f'manifest: {options.folder} holds no views')
        return 1

    width = max(len(name) for name, _, _ in rows)
    with open(options.out, 'w') as channel:
        channel.write('Crewkerne-RAST hand-off views\n\n')
        channel.write(f'commit  {commit}\n')
        channel.write(f'tree    {state}\n\n')
        channel.write(f'{"file":<{width}}  {"bytes":>12}  sha256\n')
        for name, size, digest in rows:
            channel.write(f'{name:<{width}}  {size:>12}  {digest}\n')
    print(f'manifest: {len(rows)} files at {commit[:12]}, tree {state}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
