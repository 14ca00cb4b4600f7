from .constants import MIN_SLOTS, SLOTS, TRIBUTARIES


class ProvisioningError(ValueError):
    pass


class Provisioning:
    """Slot map of one port: tributary -> list of slots, and which tributaries are enabled."""

    def __init__(self, slots, enabled=None):
        slots = {int(t): list(s) for t, s in slots.items()}
        total = sum(len(s) for s in slots.values())
        if total > SLOTS:
            raise ProvisioningError(f"{total} slots provisioned, more than {SLOTS}")

        owner = [None] * SLOTS
        for t, tributary_slots in slots.items():
            if not 0 <= t < TRIBUTARIES:
                raise ProvisioningError(f"tributary {t} outside 0 to {TRIBUTARIES - 1}")
            if not MIN_SLOTS <= len(tributary_slots) <= SLOTS:
                raise ProvisioningError(f"tributary {t} has ts = {len(tributary_slots)}, outside {MIN_SLOTS} to {SLOTS}")
            for s in tributary_slots:
                if not 0 <= s < SLOTS:
                    raise ProvisioningError(f"slot {s} outside 0 to {SLOTS - 1}")
                if owner[s] is not None:
                    raise ProvisioningError(f"slot {s} has two owners, {owner[s]} and {t}")
                owner[s] = t

        if enabled is None:
            enabled = slots.keys()
        self.owner = owner
        self.enabled = [t in set(enabled) for t in range(TRIBUTARIES)]
        self.ts = [len(slots.get(t, ())) for t in range(TRIBUTARIES)]
        self.last_slot = [max(slots[t]) if slots.get(t) else 0 for t in range(TRIBUTARIES)]
        self.slots = [sorted(slots.get(t, ())) for t in range(TRIBUTARIES)]

    @classmethod
    def from_sizes(cls, sizes, interleave=True, enabled=None):
        """Slots for tributaries 0, 1, ... of the given ts, spread over the 80 slots or in runs."""
        sizes = list(sizes)
        total = sum(sizes)
        if total > SLOTS:
            raise ProvisioningError(f"{total} slots provisioned, more than {SLOTS}")
        slots = {t: [] for t in range(len(sizes))}
        if interleave:
            left = list(sizes)
            s = 0
            while any(left):
                for t in range(len(sizes)):
                    if left[t]:
                        slots[t].append(s)
                        left[t] -= 1
                        s += 1
        else:
            s = 0
            for t, size in enumerate(sizes):
                slots[t] = list(range(s, s + size))
                s += size
        return cls(slots, enabled)

    def tributaries(self):
        return [t for t in range(TRIBUTARIES) if self.enabled[t] and self.ts[t]]
