# ---------------------------------------------------------------------------
# detector.py : whole-occasion detection through the fixed-point stages
# ---------------------------------------------------------------------------
from dataclasses import dataclass

from . import ethernet, fixed
from .generator import occasion_vectors

DEFAULT_ROOTS = (1, 138, 2, 137, 3, 136, 4, 135)


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------
@dataclass
class Config:
    """Committed configuration: S, R, format code, spacing, uplink numerology, NCS, roots, C1, C2, K."""
    streams: int = 16
    repetitions: int = 12
    format_code: int = 6
    scs: int = 0
    mu_ul: int = 0
    ncs: int = 13
    roots: tuple = DEFAULT_ROOTS
    c1: int = 0x0200
    c2: int = 0x01C0
    cross_root: int = fixed.CROSS_ROOT_DEFAULT

    @property
    def mu_prach(self):
        return self.scs

    @property
    def slot_us(self):
        return 500 if self.scs else 1000

    @property
    def vectors(self):
        return self.streams * self.repetitions

    def preamble_count(self):
        """Number of preambles searched over all configured roots."""
        return sum(fixed.windows_searched(self.ncs, r) for r in range(len(self.roots)))

    def registers(self):
        """Staged register writes (address, value) from CFG_FORMAT to CFG_ROOT7."""
        cfg_format = (self.streams | self.repetitions << 8 | self.format_code << 16
                      | self.scs << 24 | self.mu_ul << 26)
        cfg_search = self.ncs | len(self.roots) << 8 | self.cross_root << 16
        writes = [(0x0010, cfg_format), (0x0014, cfg_search),
                  (0x0018, self.c1), (0x001C, self.c2)]
        roots = list(self.roots) + list(DEFAULT_ROOTS[len(self.roots):])
        writes += [(0x0020 + 4 * i, u) for i, u in enumerate(roots)]
        return writes

    def bus(self):
        """The 204-bit committed configuration bus as an integer."""
        value = (self.streams | self.repetitions << 5 | self.format_code << 9 | self.scs << 13
                 | self.mu_ul << 14 | self.ncs << 16 | len(self.roots) << 24
                 | self.c1 << 28 | self.c2 << 44)
        roots = list(self.roots) + list(DEFAULT_ROOTS[len(self.roots):])
        for i, u in enumerate(roots):
            value |= u << (60 + 8 * i)
            value |= fixed.inverse_mod(u) << (124 + 8 * i)
        return value | self.cross_root << 188


# ---------------------------------------------------------------------------
# Occasion detection
# ---------------------------------------------------------------------------
def detect_vectors(vectors, config, engines=7):
    """Profiles, per-root searches, thresholds and entries for vectors j = p S + s."""
    profiles, searches = [], []
    for ordinal, u in enumerate(config.roots):
        profile = fixed.root_profile(vectors, u, engines)
        search = fixed.search_root(profile, ordinal, config.ncs, config.c1, config.c2,
                                   config.mu_prach, config.mu_ul)
        profiles.append(profile)
        searches.append(search)
    return result_from_searches(profiles, searches, config.cross_root)


def result_from_searches(profiles, searches, cross_root=0):
    """Thresholds and report entries from per-root searches: cross-root rule, order, cap."""
    kept = fixed.cross_root_rule([search["entries"] for search in searches], cross_root)
    entries = [entry for root in kept for entry in root]
    entries.sort(key=lambda entry: entry["index"])
    return {
        "profiles": profiles,
        "searches": searches,
        "thresholds": [search["threshold"] for search in searches],
        "entries": entries[:fixed.MAX_ENTRIES],
        "removed": sum(len(search["entries"]) for search in searches) - len(entries),
    }


def detect_occasion(occasion, config, engines=7):
    """Detect an occasion array [R][S][139][2] bit-exactly through fixed.py."""
    return detect_vectors(occasion_vectors(occasion), config, engines)


def report_payload(result, sequence, config, discarded=0, flags=0):
    """Detection report payload bytes for a detection result."""
    return ethernet.detection_payload(sequence, config, result["thresholds"], result["entries"],
                                      discarded, flags)
