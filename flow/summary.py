from pathlib import Path


class Unreadable(Exception):
    pass


def write_report(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def unreadable(path, check, error):
    print(f"FAIL  {check} could not be read: {error}")
    write_report(path, f"FAIL  {check} could not be read: {error}\n")
    return 1


# Each input file once, in the order that the sessions read them
def input_files(sessions):
    seen = {}
    for facts in sessions:
        for name, path in facts["inputs"].items():
            seen.setdefault((name, path), None)
    return list(seen)


def finish(path, lines, failures, verdict):
    lines.append("")
    if failures:
        lines.append(f"FAIL  {len(failures)} misses:")
        for failure in failures:
            lines.append(f"  {failure}")
    else:
        lines.append(verdict)
    write_report(path, "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0
