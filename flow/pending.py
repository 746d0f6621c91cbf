import fnmatch


# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM, as sign-off reads it.
# A missing file lists nothing.
def read_keys(path):
    keys = []
    try:
        for line in open(path):
            line = line.split("#")[0].strip()
            if line:
                keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def slack_key(keys, level, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != "slack" or not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None
