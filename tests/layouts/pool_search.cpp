// Breadth-first search of west port and release sequences for a pool layout that shows an age tree mutant.
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <unordered_map>
#include <vector>

using namespace std;

const int ENTRIES = 40;
const int LEAVES = 64;
const int MOST_OFFERED = 12;

// MUTANT
// kind 2: b[0] inverted in a[1] & b[0] of count bit 2; kind 3: a[1] inverted in a[1] & b[1] of count bit 3
int mutant_entry, mutant_node, mutant_kind;

typedef array<int, 4> Count;

Count merge(const Count& a, const Count& b, bool mutated) {
  Count sum;
  int b0 = (mutated && mutant_kind == 2) ? !b[0] : b[0];
  int a1 = (mutated && mutant_kind == 3) ? !a[1] : a[1];
  sum[0] = a[0] | b[0];
  sum[1] = a[1] | b[1] | (a[0] & b[0]);
  sum[2] = a[2] | b[2] | (a[1] & b0) | (a[0] & b[1]);
  sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a1 & b[1]) | (a[0] & b[2]);
  return sum;
}

Count rank_of(const int* leaf, bool mutated) {
  Count node[2 * LEAVES - 1];
  for (auto& n : node) n = {0, 0, 0, 0};
  for (int j = 0; j < ENTRIES; j++) node[LEAVES - 1 + j] = {leaf[j], 0, 0, 0};
  for (int n = LEAVES - 2; n >= 0; n--)
    node[n] = merge(node[2 * n + 1], node[2 * n + 2], mutated && n == mutant_node);
  return node[0];
}

array<int, 5> picks(const Count& r) {
  return {!r[0], r[0] && !r[1], r[1] && !r[2], r[2] && !r[3], !r[3]};
}

// POOL
// Type 1 is an NDR, 2 a DRS. Ages only grow, so their order is the age matrix.
struct Pool {
  uint8_t type[ENTRIES];
  uint16_t age[ENTRIES];
  uint16_t next_age;
};

int used(const Pool& p) {
  int count = 0;
  for (int i = 0; i < ENTRIES; i++) count += p.type[i] != 0;
  return count;
}

int lowest_free(const Pool& p) {
  for (int i = 0; i < ENTRIES; i++)
    if (!p.type[i]) return i;
  return -1;
}

bool offer(Pool& p, int type) {
  if (used(p) > ENTRIES - 4) return false;
  int entry = lowest_free(p);
  if (type == 2)
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (!p.type[i]) { entry = i; break; }
  p.type[entry] = type;
  p.age[entry] = p.next_age++;
  return true;
}

bool mutant_shows(const Pool& p) {
  if (p.type[mutant_entry] != 1) return false;
  int leaf[ENTRIES];
  for (int j = 0; j < ENTRIES; j++)
    leaf[j] = p.type[j] == 1 && p.age[j] < p.age[mutant_entry];
  return picks(rank_of(leaf, false)) != picks(rank_of(leaf, true));
}

// One half: the four oldest NDRs and the oldest DRS leave.
bool choose(Pool& p) {
  bool shows = mutant_shows(p);
  vector<pair<int, int>> ndr, drs;
  for (int i = 0; i < ENTRIES; i++) {
    if (p.type[i] == 1) ndr.push_back({p.age[i], i});
    if (p.type[i] == 2) drs.push_back({p.age[i], i});
  }
  sort(ndr.begin(), ndr.end());
  sort(drs.begin(), drs.end());
  for (int k = 0; k < 4 && k < (int)ndr.size(); k++) p.type[ndr[k].second] = 0;
  if (!drs.empty()) p.type[drs[0].second] = 0;
  return shows;
}

// Steps: n offers an NDR, d a DRS, L frees one flit (two halves), S frees one flit with an NDR
// taken between its halves.
bool step(Pool& p, char what, bool& shows) {
  shows = false;
  if (what == 'n') return offer(p, 1);
  if (what == 'd') return offer(p, 2);
  bool first = choose(p);
  int entry = lowest_free(p);
  if (what == 'S' && used(p) > ENTRIES - 3) return false;
  bool second = choose(p);
  if (what == 'S') {
    p.type[entry] = 1;
    p.age[entry] = p.next_age++;
  }
  shows = first || second;
  return true;
}

typedef array<uint8_t, ENTRIES> Key;

struct KeyHash {
  size_t operator()(const Key& k) const {
    size_t h = 1469598103934665603ULL;
    for (auto c : k) { h ^= c; h *= 1099511628211ULL; }
    return h;
  }
};

Key key_of(const Pool& p) {
  vector<int> ages;
  for (int i = 0; i < ENTRIES; i++)
    if (p.type[i]) ages.push_back(p.age[i]);
  sort(ages.begin(), ages.end());
  Key k;
  for (int i = 0; i < ENTRIES; i++)
    k[i] = p.type[i] ? (uint8_t)((p.type[i] << 6) | (lower_bound(ages.begin(), ages.end(), p.age[i]) - ages.begin())) : 0;
  return k;
}

// ENDINGS
// Two NDRs for the older pair, then releases with the late NDRs offered between them.
const vector<string> ENDINGS = {"nnLnLnLLLL", "nnLnLLLL", "nnLnnLLLL", "nnLnnnLLLL", "nnSnLLLL", "nnSnnLLLL"};

bool plain_endings;  // without an NDR taken between the halves of a release

string ending_that_shows(const Pool& start) {
  for (auto& ending : ENDINGS) {
    if (plain_endings && ending.find('S') != string::npos) continue;
    Pool p = start;
    bool shows;
    for (size_t k = 0; k < ending.size(); k++) {
      if (!step(p, ending[k], shows)) break;
      if (shows) return ending.substr(0, k + 1);
    }
  }
  return "";
}

// Endings start with the entries below the mutant's full and the pair above both free or both NDRs.
bool worth_ending(const Pool& p, int pair_entry) {
  for (int i = 0; i < mutant_entry; i++)
    if (!p.type[i]) return false;
  return p.type[pair_entry] == p.type[pair_entry + 1] && p.type[pair_entry] != 2;
}

int main(int argc, char** argv) {
  if (argc < 8) {
    fprintf(stderr, "usage: pool_search ENTRY NODE KIND PAIR DRS FIRST_RELEASES MOST_RELEASES [MOST_STATES [plain]]\n");
    return 2;
  }
  mutant_entry = atoi(argv[1]);
  mutant_node = atoi(argv[2]);
  mutant_kind = atoi(argv[3]);
  int pair_entry = atoi(argv[4]);
  int drs_first = atoi(argv[5]);
  int releases_first = atoi(argv[6]);
  int most_releases = atoi(argv[7]);
  size_t most_states = argc > 8 ? strtoull(argv[8], nullptr, 10) : 50000000;
  plain_endings = argc > 9 && string(argv[9]) == "plain";

  Pool start = {};
  bool shows;
  for (int i = 0; i < drs_first; i++) step(start, 'd', shows);
  for (int i = 0; i < releases_first; i++) step(start, 'L', shows);

  unordered_map<Key, uint32_t, KeyHash> seen;
  vector<uint32_t> parent{UINT32_MAX};
  vector<uint8_t> offered{0};
  seen[key_of(start)] = 0;
  vector<pair<Pool, uint32_t>> frontier{{start, 0}};

  auto steps_to = [&](uint32_t id) {
    vector<int> counts;
    for (; parent[id] != UINT32_MAX; id = parent[id]) counts.push_back(offered[id]);
    reverse(counts.begin(), counts.end());
    string text;
    for (int c : counts) text += to_string(c) + " L ";
    return text;
  };

  for (int releases = 0; releases <= most_releases; releases++) {
    vector<pair<Pool, uint32_t>> next;
    for (auto& [base, id] : frontier) {
      Pool p = base;
      for (int count = 0; count <= MOST_OFFERED; count++) {
        if (count > 0 && !step(p, 'n', shows)) break;
        if (worth_ending(p, pair_entry)) {
          string ending = ending_that_shows(p);
          if (!ending.empty()) {
            printf("FOUND after %d DRSs and %d releases: %s%d then %s\n", drs_first, releases_first,
                   steps_to(id).c_str(), count, ending.c_str());
            return 0;
          }
        }
        if (releases == most_releases) continue;
        Pool after = p;
        step(after, 'L', shows);
        Key k = key_of(after);
        if (seen.count(k)) continue;
        seen[k] = parent.size();
        parent.push_back(id);
        offered.push_back(count);
        next.push_back({after, (uint32_t)(parent.size() - 1)});
      }
    }
    printf("releases %d: %zu new layouts, %zu in all\n", releases, next.size(), seen.size());
    fflush(stdout);
    frontier.swap(next);
    if (frontier.empty() || seen.size() > most_states) {
      printf("NONE up to %d releases%s\n", releases, frontier.empty() ? "" : " (state limit)");
      return 1;
    }
  }
  printf("NONE up to %d releases\n", most_releases);
  return 1;
}
