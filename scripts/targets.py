from pathlib import Path


def open_items(path):
    """Rows of the pending list whose key has no colon: the project's own checks."""
    if path in (None, "none") or not Path(path).is_file():
        return {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


class Verdicts:
    def __init__(self, pending, title):
        self.rows = open_items(pending)
        self.title = title
        self.counts = {"met": 0, "missed": 0, "open": 0, "not judged": 0}

    def add(self, key, met, text):
        reason = self.rows.get(key)
        if met is None:
            met, text = False, f"cannot judge: {text}"
        if met and reason is not None:
            state, text = "FAIL", f"{text}; the pending row {key} covers nothing, remove it"
        elif met:
            state = "PASS"
        elif reason is not None:
            state, text = "OPEN", f"{text} [open: {reason}]"
        else:
            state = "FAIL"
        self.counts[{"PASS": "met", "FAIL": "missed", "OPEN": "open"}[state]] += 1
        print(f"{state:<5} {key:<28} {text}")

    def skip(self, key, text):
        self.counts["not judged"] += 1
        print(f"{'SKIP':<5} {key:<28} {text}")

    def finish(self):
        print(f"{self.title}: " + ", ".join(f"{count} {state}" for state, count in self.counts.items()))
        return 1 if self.counts["missed"] else 0
