#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path


def sections(config):
    """The ORFS design config's lines under each heading comment in capitals."""
    found, name = {}, None
    for line in Path(config).read_text().splitlines():
        heading = re.fullmatch(r"#\s+([A-Z][A-Z ]+)", line.strip())
        if heading:
            name = heading[1].strip()
            found.setdefault(name, [])
        elif name is None:
            if line.strip():
                sys.exit(f"{config}: a setting stands above the first section heading: {line}")
        else:
            found[name].append(line)
    return found


def main(argv):
    """Rewrites a stage's stamp only when the content of its files or config sections changed.
    A section that no stage claims is an error, so that no setting escapes the stamps."""
    if len(argv) < 3:
        sys.exit("usage: flow_stamps.py CONFIG FOLDER STAGE=SECTION[,SECTION...] FILE... [STAGE=... FILE...]")
    config, folder, rest = argv[0], Path(argv[1]), argv[2:]
    text = sections(config)
    stages, current = {}, None
    for word in rest:
        if "=" in word:
            current, _, claimed = word.partition("=")
            stages[current] = ([part.strip() for part in claimed.split(",") if part.strip()], [])
        elif current is None:
            sys.exit(f"a file comes before any stage: {word}")
        else:
            stages[current][1].append(word)
    claimed = {name for names, _ in stages.values() for name in names}
    if unknown := claimed - text.keys():
        sys.exit(f"{config} has no section {', '.join(sorted(unknown))}")
    if unclaimed := text.keys() - claimed:
        sys.exit(f"{config}: no stage claims the section {', '.join(sorted(unclaimed))}")
    folder.mkdir(parents=True, exist_ok=True)
    for stage, (names, files) in stages.items():
        digest = hashlib.sha256()
        digest.update(Path(config).name.encode())
        for name in names:
            digest.update(f"[{name}]\n".encode() + "\n".join(text[name]).encode())
        for file in files:
            path = Path(file)
            if not path.is_file():
                sys.exit(f"{stage}: input {file} is missing")
            digest.update(f"\n{file}\n".encode() + path.read_bytes())
        line = digest.hexdigest() + "\n"
        stamp = folder / stage
        if not stamp.exists() or stamp.read_text() != line:
            stamp.write_text(line)
            print(f"stamp {stage}: inputs changed")


if __name__ == "__main__":
    main(sys.argv[1:])
