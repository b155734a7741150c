#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Counts {
  int64_t high = 0;
  int64_t unknown = 0;
  int64_t toggles = 0;
};

struct Bit {
  std::string name;
  char value = 'x';
  char known = 0;
  int64_t since = 0;
  std::vector<Counts> windows;
};

static std::vector<int64_t> starts;
static std::vector<int64_t> ends;
static int64_t now = 0;
static int64_t first_time = -1;

static void settle(Bit &bit, int64_t until) {
  for (size_t w = 0; w < starts.size(); ++w) {
    int64_t from = bit.since > starts[w] ? bit.since : starts[w];
    int64_t to = until < ends[w] ? until : ends[w];
    if (to <= from) continue;
    if (bit.value == '1') bit.windows[w].high += to - from;
    else if (bit.value != '0') bit.windows[w].unknown += to - from;
  }
  bit.since = until;
}

static void change(Bit &bit, char value) {
  if (value == 'X' || value == 'Z') value = (char)(value + 32);
  settle(bit, now);
  // A pass through x or z is a toggle only when the known values on either
  // side differ.
  if (value == '0' || value == '1') {
    if (bit.known && bit.known != value) {
      for (size_t w = 0; w < starts.size(); ++w)
        if (now > starts[w] && now <= ends[w]) bit.windows[w].toggles++;
    }
    bit.known = value;
  }
  bit.value = value;
}

int main(int argc, char **argv) {
  if (argc < 4 || (argc - 2) % 2 != 0) {
    fprintf(stderr, "usage: vcd_windows FILE START_PS END_PS [START_PS END_PS ...]\n");
    return 2;
  }
  for (int index = 2; index < argc; index += 2) {
    starts.push_back(atoll(argv[index]));
    ends.push_back(atoll(argv[index + 1]));
    if (ends.back() <= starts.back()) {
      fprintf(stderr, "vcd_windows: empty window %s to %s\n", argv[index], argv[index + 1]);
      return 2;
    }
  }
  FILE *vcd = fopen(argv[1], "r");
  if (!vcd) {
    fprintf(stderr, "vcd_windows: cannot read %s\n", argv[1]);
    return 2;
  }

  // HEADER
  std::vector<Bit> bits;
  std::unordered_map<std::string, std::vector<int>> codes;
  std::string timescale;
  static char line[1 << 16];
  bool in_timescale = false;
  bool header_done = false;
  while (fgets(line, sizeof line, vcd)) {
    if (in_timescale) {
      char unit[32];
      if (sscanf(line, " %31s", unit) == 1 && strcmp(unit, "$end") != 0) timescale = unit;
      if (strstr(line, "$end")) in_timescale = false;
      continue;
    }
    if (strncmp(line, "$timescale", 10) == 0) {
      char unit[32];
      if (sscanf(line + 10, " %31s", unit) == 1 && strcmp(unit, "$end") != 0) timescale = unit;
      if (!strstr(line, "$end")) in_timescale = true;
      continue;
    }
    if (strncmp(line, "$enddefinitions", 15) == 0) {
      header_done = true;
      break;
    }
    char kind[32], code[64], name[4096], range[64];
    int width;
    int fields = sscanf(line, " $var %31s %d %63s %4095s %63s", kind, &width, code, name, range);
    if (fields < 4) continue;
    int msb = 0, lsb = 0;
    bool vector = fields == 5 && range[0] == '[' && sscanf(range, "[%d:%d]", &msb, &lsb) == 2;
    std::vector<int> &members = codes[code];
    if (!members.empty()) continue;
    if (width == 1) {
      Bit bit;
      bit.name = name;
      if (fields == 5 && range[0] == '[') bit.name += range;
      bit.windows.resize(starts.size());
      members.push_back((int)bits.size());
      bits.push_back(bit);
    } else {
      if (!vector || abs(msb - lsb) + 1 != width) {
        fprintf(stderr, "vcd_windows: cannot read the range of %s\n", name);
        return 2;
      }
      int step = msb >= lsb ? -1 : 1;
      for (int index = msb, count = 0; count < width; index += step, ++count) {
        Bit bit;
        bit.name = std::string(name) + "[" + std::to_string(index) + "]";
        bit.windows.resize(starts.size());
        members.push_back((int)bits.size());
        bits.push_back(bit);
      }
    }
  }
  if (!header_done || bits.empty()) {
    fprintf(stderr, "vcd_windows: no variables in %s\n", argv[1]);
    return 2;
  }
  if (timescale != "1ps") {
    fprintf(stderr, "vcd_windows: timescale %s, expected 1ps\n", timescale.c_str());
    return 2;
  }

  // VALUE CHANGES
  int64_t lines = 0;
  while (fgets(line, sizeof line, vcd)) {
    ++lines;
    char head = line[0];
    size_t length = strlen(line);
    while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r' || line[length - 1] == ' ')) line[--length] = 0;
    if (length == 0 || head == '$') continue;
    if (head == '#') {
      int64_t time = atoll(line + 1);
      if (time < now) {
        fprintf(stderr, "vcd_windows: time goes back at line %lld\n", (long long)lines);
        return 2;
      }
      now = time;
      if (first_time < 0) first_time = time;
      continue;
    }
    if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
      auto found = codes.find(line + 1);
      if (found == codes.end()) {
        fprintf(stderr, "vcd_windows: unknown code %s at line %lld\n", line + 1, (long long)lines);
        return 2;
      }
      for (int index : found->second) change(bits[index], head);
      continue;
    }
    if (head == 'b' || head == 'B') {
      char *space = strchr(line, ' ');
      if (!space) {
        fprintf(stderr, "vcd_windows: unparsed line %lld\n", (long long)lines);
        return 2;
      }
      *space = 0;
      auto found = codes.find(space + 1);
      if (found == codes.end()) {
        fprintf(stderr, "vcd_windows: unknown code %s at line %lld\n", space + 1, (long long)lines);
        return 2;
      }
      const char *digits = line + 1;
      size_t count = strlen(digits);
      size_t width = found->second.size();
      // A short vector is extended with 0, or with its leading x or z.
      char pad = (digits[0] == 'x' || digits[0] == 'z' || digits[0] == 'X' || digits[0] == 'Z') ? digits[0] : '0';
      for (size_t position = 0; position < width; ++position) {
        size_t from_right = width - 1 - position;
        char digit = from_right < count ? digits[count - 1 - from_right] : pad;
        change(bits[found->second[position]], digit);
      }
      continue;
    }
    if (head == 'r' || head == 'R') continue;
    fprintf(stderr, "vcd_windows: unparsed line %lld: %.40s\n", (long long)lines, line);
    return 2;
  }
  fclose(vcd);

  // WINDOWS
  int64_t last_end = 0;
  for (size_t w = 0; w < starts.size(); ++w) {
    if (first_time < 0 || starts[w] < first_time) {
      fprintf(stderr, "vcd_windows: window %zu starts at %lld ps, before the dump at %lld ps\n", w,
              (long long)starts[w], (long long)first_time);
      return 1;
    }
    if (ends[w] > last_end) last_end = ends[w];
  }
  if (now < last_end) {
    fprintf(stderr, "vcd_windows: the dump ends at %lld ps, before a window does at %lld ps\n", (long long)now,
            (long long)last_end);
    return 1;
  }
  for (Bit &bit : bits) settle(bit, last_end);
  printf("WINDOWS %zu BITS %zu LINES %lld DUMP %lld %lld\n", starts.size(), bits.size(), (long long)lines,
         (long long)first_time, (long long)now);
  for (const Bit &bit : bits) {
    printf("%s", bit.name.c_str());
    for (const Counts &counts : bit.windows)
      printf(" %lld %lld %lld", (long long)counts.high, (long long)counts.unknown, (long long)counts.toggles);
    printf("\n");
  }
  return 0;
}
