"""Keys of signoff/pending: the first word of each line that is not a comment."""


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys
