#!/usr/bin/env python3
"""Layout commands check: the layout scripts and constraints keep to OpenROAD's commands.

Takes the command lists of OpenROAD and of the place-and-route tool that the flow runs (each
written by flow/command_list.tcl) and the Tcl and SDC files to read. Every word that stands as a
command (at the start of a line, after a semicolon or an opening bracket) and is a command of
the place-and-route tool but not of OpenROAD is a fault, unless the file lies in the tools'
folder. Exits 1 on a fault and 2 when a list is missing or empty.
"""
import argparse
import pathlib
import re
import sys

COMMAND = re.compile(r'(?:^|;|\[)\s*([A-Za-z_][A-Za-z0-9_:]*)')


def read_list(path):
    try:
        words = {line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()}
    except OSError as error:
        sys.exit(f'layout commands: cannot read {path}: {error}')
    if len(words) < 100:
        print(f'layout commands: FAIL {path} lists {len(words)} commands, too few for a tool', file=sys.stderr)
        sys.exit(2)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--openroad', required=True, help="OpenROAD's command list")
    parser.add_argument('--tool', required=True, help="the place-and-route tool's command list")
    parser.add_argument('--allowed-folder', default='tools', help='folder whose files may use them')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    openroad = read_list(args.openroad)
    tool_only = read_list(args.tool) - openroad
    faults = []
    for name in args.files:
        path = pathlib.Path(name)
        if path.parts and path.parts[0] == args.allowed_folder:
            continue
        try:
            text = path.read_text()
        except OSError as error:
            sys.exit(f'layout commands: cannot read {name}: {error}')
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split('#', 1)[0] if line.lstrip().startswith('#') else line
            for word in COMMAND.findall(code):
                if word.lstrip(':') in tool_only:
                    faults.append(f'{name}:{number}: {word}')
    for fault in faults:
        print(f'layout commands: FAIL {fault} is a command of the place-and-route tool that OpenROAD lacks')
    print(f'layout commands: {len(args.files)} files read, {len(tool_only)} commands of the tool alone, '
          f'{len(faults)} used outside {args.allowed_folder}/')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
