#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of the patched copy for sign-off
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--source', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources, bench and model are read from the copy
    def moved(path):
        target = os.path.join(args.source, path)
        if not os.path.exists(target):
            sys.exit(f'eco_design: {target} is missing from the patched copy')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['model'] = moved(design['model'])

    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
