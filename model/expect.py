"""Optional expectations of a case, checked on the model and on the capture."""

from .event import parse_event

CLOCK = 7


def block_words(events):
    """{slot: data word count N of each chip's block} of {slot: event words}."""
    return {slot: [block["words"] for block in parse_event(words)["blocks"]] for slot, words in events.items()}


def expectation_failures(expect, reasons_by_slot, slots, words_by_slot=None):
    """Messages for every expectation that the given per-slot reasons and block word counts break."""
    failures = []
    for entry in expect.get("reasons", []):
        reasons = reasons_by_slot.get(entry["slot"])
        if reasons is None:
            failures.append(f"expect reasons: no event for slot {entry['slot']}")
        elif reasons[entry["chip"]] != entry["reason"]:
            failures.append(f"expect reasons: slot {entry['slot']} chip {entry['chip']} has reason "
                            f"{reasons[entry['chip']]}, expected {entry['reason']}")
    for entry in expect.get("first_good", []):
        found = next((slot for slot in sorted(reasons_by_slot)
                      if slot > entry["after_slot"] and reasons_by_slot[slot][entry["chip"]] == 0), None)
        if "slot" in entry and found != entry["slot"]:
            failures.append(f"expect first_good: chip {entry['chip']} after slot {entry['after_slot']} first "
                            f"good in slot {found}, expected {entry['slot']}")
        if "by_slot" in entry and (found is None or found > entry["by_slot"]):
            failures.append(f"expect first_good: chip {entry['chip']} after slot {entry['after_slot']} first "
                            f"good in slot {found}, expected by {entry['by_slot']}")
    for chip in expect.get("clean_chips", []):
        bad = [slot for slot, reasons in sorted(reasons_by_slot.items())
               if slot < slots and reasons[chip] not in (0, CLOCK)]
        if bad:
            failures.append(f"expect clean_chips: chip {chip} has a placeholder in slots {bad[:8]}")
    if "all_from_slot" in expect:
        missing = [slot for slot in range(expect["all_from_slot"], slots) if slot not in reasons_by_slot]
        if missing:
            failures.append(f"expect all_from_slot: slots {missing[:8]} never arrived")
    if "data_blocks" in expect:
        entry = expect["data_blocks"]
        if words_by_slot is None:
            failures.append("expect data_blocks: no block word counts to check")
        else:
            for slot, reasons in sorted(reasons_by_slot.items()):
                if slot >= slots:
                    continue
                for chip in entry["chips"]:
                    words = words_by_slot[slot][chip]
                    if reasons[chip] != 0 or words != entry["words"]:
                        failures.append(f"expect data_blocks: slot {slot} chip {chip} has reason {reasons[chip]} "
                                        f"with {words} words, expected reason 0 with {entry['words']}")
    if "events" in expect:
        count = sum(1 for slot in reasons_by_slot if slot < slots)
        if count != expect["events"]:
            failures.append(f"expect events: {count} events, expected {expect['events']}")
    return failures
