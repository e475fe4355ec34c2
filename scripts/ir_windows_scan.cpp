// Cycle-by-cycle activity of a gate-level VCD, and cuts of it into windows

#include <fcntl.h>
#include <sys/mman.h>
#include <sys/stat.h>
#include <unistd.h>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <string_view>
#include <unordered_map>
#include <vector>

namespace {

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stderr, "ir_windows_scan: %s\n", message.c_str());
  std::exit(2);
}

struct Signal {
  int width = 1;
  // Standard-cell pins on this net, by unit
  std::vector<std::pair<int, int>> pins;
};

struct Macro {
  std::string name;
  int clock = -1;
  int enable = -1;
};

struct Window {
  std::string name;
  uint64_t start = 0;
  uint64_t end = 0;
  std::string path;
  FILE* file = nullptr;
  bool done = false;
};

class Vcd {
 public:
  explicit Vcd(const char* path) {
    int fd = open(path, O_RDONLY);
    if (fd < 0) fail(std::string("cannot open ") + path);
    struct stat info;
    if (fstat(fd, &info) != 0 || info.st_size == 0) fail(std::string("empty or unreadable ") + path);
    size_ = info.st_size;
    void* map = mmap(nullptr, size_, PROT_READ, MAP_PRIVATE, fd, 0);
    if (map == MAP_FAILED) fail(std::string("cannot map ") + path);
    madvise(map, size_, MADV_SEQUENTIAL);
    data_ = static_cast<const char*>(map);
    close(fd);
  }

  // Next line without its end, false at the end of the file
  bool line(std::string_view& text) {
    if (position_ >= size_) return false;
    const char* begin = data_ + position_;
    const char* stop = static_cast<const char*>(std::memchr(begin, '\n', size_ - position_));
    size_t length = stop ? size_t(stop - begin) : size_ - position_;
    position_ += length + 1;
    line_number_++;
    if (length > 0 && begin[length - 1] == '\r') length--;
    text = std::string_view(begin, length);
    return true;
  }

  std::string_view header() const { return std::string_view(data_, header_end_); }
  void mark_header_end() { header_end_ = position_; }
  uint64_t line_number() const { return line_number_; }

 private:
  const char* data_ = nullptr;
  size_t size_ = 0;
  size_t position_ = 0;
  size_t header_end_ = 0;
  uint64_t line_number_ = 0;
};

std::vector<std::string_view> words(std::string_view text) {
  std::vector<std::string_view> result;
  size_t i = 0;
  while (i < text.size()) {
    while (i < text.size() && (text[i] == ' ' || text[i] == '\t')) i++;
    size_t begin = i;
    while (i < text.size() && text[i] != ' ' && text[i] != '\t') i++;
    if (i > begin) result.push_back(text.substr(begin, i - begin));
  }
  return result;
}

// Unit of a flat cell name: its first path part when that names a unit
std::string unit_of(std::string_view cell) {
  std::string name;
  for (char c : cell) {
    if (c != '\\') name.push_back(c);
  }
  size_t slash = name.find('/');
  std::string first = name.substr(0, slash);
  if (slash != std::string::npos && first.rfind("u_", 0) == 0) return first;
  return "top";
}

struct CodeHash {
  using is_transparent = void;
  size_t operator()(std::string_view text) const { return std::hash<std::string_view>{}(text); }
};

class Activity {
 public:
  std::vector<Signal> signals;
  std::unordered_map<std::string, int, CodeHash, std::equal_to<>> codes;
  std::vector<std::string> units;
  std::vector<Macro> macros;
  int clock = -1;

  void read_header(Vcd& vcd, const std::string& clock_name) {
    std::vector<std::string> scopes;
    std::map<std::string, int> unit_index;
    std::string_view text;
    bool ended = false;
    while (vcd.line(text)) {
      std::vector<std::string_view> parts = words(text);
      if (parts.empty()) continue;
      if (parts[0] == "$scope") {
        if (parts.size() < 3) fail("short $scope at line " + std::to_string(vcd.line_number()));
        scopes.emplace_back(parts[2]);
      } else if (parts[0] == "$upscope") {
        if (scopes.empty()) fail("unbalanced $upscope at line " + std::to_string(vcd.line_number()));
        scopes.pop_back();
      } else if (parts[0] == "$var") {
        if (parts.size() < 6) fail("short $var at line " + std::to_string(vcd.line_number()));
        int width = std::atoi(std::string(parts[2]).c_str());
        std::string code(parts[3]);
        std::string name(parts[4]);
        auto [entry, added] = codes.try_emplace(code, int(signals.size()));
        if (added) {
          signals.emplace_back();
          signals.back().width = width;
        } else if (signals[entry->second].width != width) {
          fail("code " + code + " declared with two widths");
        }
        int index = entry->second;
        // Depth 3 is the design top, depth 4 its cells. Deeper scopes are
        // the macro models' own blocks.
        if (scopes.size() == 3 && name == clock_name) clock = index;
        if (scopes.size() == 4) {
          cell_pins_[scopes[3]].push_back(index);
          if (name == "clk" || name == "ce_in") cell_ports_[scopes[3]][name] = index;
        }
      } else if (parts[0] == "$enddefinitions") {
        ended = true;
        break;
      } else if (parts[0] == "$timescale") {
        std::string scale;
        for (size_t i = 1; i < parts.size() && parts[i] != "$end"; i++) scale += parts[i];
        if (scale.empty()) {
          vcd.line(text);
          scale = std::string(words(text).at(0));
        }
        if (scale != "1ps") fail("timescale " + scale + ", expected 1ps");
        timescale_seen_ = true;
      }
    }
    if (!ended) fail("no $enddefinitions");
    if (!timescale_seen_) fail("no $timescale");
    if (clock < 0) fail("no " + clock_name + " in the design scope");
    vcd.mark_header_end();

    // A cell with a ce_in pin is a macro.
    std::map<std::string, Macro> found_macros;
    for (auto& [cell, ports] : cell_ports_) {
      if (!ports.count("ce_in")) continue;
      if (!ports.count("clk")) fail("macro " + cell + " without a clk pin");
      found_macros[cell] = Macro{cell, ports["clk"], ports["ce_in"]};
    }

    // Pins of the standard cells only; the macros get their power elsewhere.
    for (auto& [cell, pins] : cell_pins_) {
      if (found_macros.count(cell)) continue;
      std::string unit = unit_of(cell);
      auto [entry, added] = unit_index.try_emplace(unit, int(units.size()));
      if (added) units.push_back(unit);
      for (int index : pins) {
        auto& list = signals[index].pins;
        if (!list.empty() && list.back().first == entry->second) list.back().second++;
        else list.emplace_back(entry->second, 1);
      }
    }
    for (auto& [cell, macro] : found_macros) macros.push_back(macro);
    if (macros.empty()) fail("no macro with a ce_in pin");
  }

 private:
  bool timescale_seen_ = false;
  std::map<std::string, std::vector<int>> cell_pins_;
  std::map<std::string, std::map<std::string, int>> cell_ports_;
};

// Value changes of one line: code and value, or false for a line with none
bool change(std::string_view text, std::string_view& value, std::string_view& code) {
  char first = text[0];
  if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
    value = text.substr(0, 1);
    code = text.substr(1);
    return true;
  }
  if (first == 'b' || first == 'B' || first == 'r' || first == 'R') {
    size_t space = text.find(' ');
    if (space == std::string_view::npos) return false;
    value = text.substr(1, space - 1);
    code = text.substr(space + 1);
    while (!code.empty() && code.front() == ' ') code.remove_prefix(1);
    return true;
  }
  return false;
}

int bit_toggles(const std::string& before, std::string_view after, int width) {
  auto bit = [width](std::string_view value, int i) {
    // Shorter vector values extend to the left with 0, or with x or z.
    int offset = width - int(value.size());
    if (i >= offset) return value[i - offset];
    char leading = value.empty() ? '0' : value[0];
    return (leading == 'x' || leading == 'X' || leading == 'z' || leading == 'Z') ? leading : '0';
  };
  int count = 0;
  for (int i = 0; i < width; i++) {
    char a = bit(before, i);
    char b = bit(after, i);
    if ((a == '0' && b == '1') || (a == '1' && b == '0')) count++;
  }
  return count;
}

class Replay {
 public:
  Replay(Vcd& vcd, Activity& activity) : vcd_(vcd), activity_(activity) {
    values_.assign(activity.signals.size(), std::string());
  }

  // Walks every time step. before(time) runs ahead of a step, after(time,
  // rose) once the step is applied; rose[i] is set for signals that went 0 to 1.
  // Set by a callback to end the walk at the next time step
  bool stop = false;

  template <typename Before, typename After, typename Each>
  void run(Before before, After after, Each each) {
    std::string_view text;
    bool have_time = false;
    uint64_t time = 0;
    std::vector<int> risen;
    rose_.assign(activity_.signals.size(), 0);
    while (vcd_.line(text)) {
      if (text.empty()) continue;
      if (text[0] == '#') {
        if (have_time) {
          after(time, rose_);
          for (int index : risen) rose_[index] = 0;
          risen.clear();
        }
        uint64_t next = std::strtoull(std::string(text.substr(1)).c_str(), nullptr, 10);
        if (have_time && next < time) fail("time goes back at line " + std::to_string(vcd_.line_number()));
        time = next;
        have_time = true;
        before(time);
        if (stop) return;
        continue;
      }
      if (text[0] == '$') {
        // $dumpvars, $dumpall and their $end carry no change of their own.
        std::vector<std::string_view> parts = words(text);
        if (parts[0] == "$dumpvars" || parts[0] == "$dumpall" || parts[0] == "$end" ||
            parts[0] == "$dumpon" || parts[0] == "$dumpoff") {
          continue;
        }
        if (parts[0] == "$comment") {
          while (text.find("$end") == std::string_view::npos && vcd_.line(text)) {
          }
          continue;
        }
        fail("unparsed line " + std::to_string(vcd_.line_number()) + ": " + std::string(text));
      }
      std::string_view value, code;
      if (!have_time || !change(text, value, code)) {
        fail("unparsed line " + std::to_string(vcd_.line_number()) + ": " + std::string(text.substr(0, 80)));
      }
      auto entry = activity_.codes.find(code);
      if (entry == activity_.codes.end()) fail("undeclared code at line " + std::to_string(vcd_.line_number()));
      int index = entry->second;
      std::string& old = values_[index];
      if (text[0] != 'r' && text[0] != 'R') {
        int width = activity_.signals[index].width;
        int toggles = old.empty() ? 0 : (width == 1 ? ((old[0] == '0' && value[0] == '1') || (old[0] == '1' && value[0] == '0'))
                                                   : bit_toggles(old, value, width));
        if (width == 1 && !old.empty() && old[0] == '0' && value[0] == '1' && !rose_[index]) {
          rose_[index] = 1;
          risen.push_back(index);
        }
        each(index, toggles, text);
      } else {
        each(index, 0, text);
      }
      old.assign(value);
    }
    if (have_time) after(time, rose_);
  }

  const std::string& value(int index) const { return values_[index]; }
  const std::vector<std::string>& values() const { return values_; }

 private:
  Vcd& vcd_;
  Activity& activity_;
  std::vector<std::string> values_;
  std::vector<char> rose_;
};

int scan(const char* path, const std::string& clock_name, const char* output) {
  Vcd vcd(path);
  Activity activity;
  activity.read_header(vcd, clock_name);
  Replay replay(vcd, activity);

  size_t unit_count = activity.units.size();
  size_t macro_count = activity.macros.size();
  std::vector<uint64_t> step_pins(unit_count, 0);
  std::vector<char> enable_before(macro_count, 0);
  struct Cycle {
    uint64_t time;
    std::vector<uint64_t> pins;
    std::vector<int> enabled;
    std::vector<int> accesses;
  };
  std::vector<Cycle> cycles;
  bool first_step = true;

  auto before = [&](uint64_t) {
    for (size_t m = 0; m < macro_count; m++) {
      enable_before[m] = replay.value(activity.macros[m].enable) == "1";
    }
  };
  auto each = [&](int index, int toggles, std::string_view) {
    if (toggles == 0 || first_step) return;
    for (auto [unit, count] : activity.signals[index].pins) step_pins[unit] += uint64_t(toggles) * count;
  };
  auto after = [&](uint64_t time, const std::vector<char>& rose) {
    // The dump starts on a rising edge, so the first step opens cycle 0.
    bool edge = rose[activity.clock] || (first_step && replay.value(activity.clock) == "1");
    if (edge) {
      cycles.push_back({time, std::vector<uint64_t>(unit_count, 0), std::vector<int>(macro_count, 0),
                        std::vector<int>(macro_count, 0)});
    }
    if (!cycles.empty()) {
      Cycle& cycle = cycles.back();
      for (size_t u = 0; u < unit_count; u++) cycle.pins[u] += step_pins[u];
      for (size_t m = 0; m < macro_count; m++) {
        const Macro& macro = activity.macros[m];
        if (replay.value(macro.enable) == "1") cycle.enabled[m] = 1;
        if (rose[macro.clock] && enable_before[m]) cycle.accesses[m]++;
      }
    }
    std::fill(step_pins.begin(), step_pins.end(), 0);
    first_step = false;
  };
  replay.run(before, after, each);
  if (cycles.size() < 2) fail("fewer than two clock cycles in the dump");

  FILE* out = std::fopen(output, "w");
  if (!out) fail(std::string("cannot write ") + output);
  std::fprintf(out, "cycle\ttime_ps");
  for (auto& unit : activity.units) std::fprintf(out, "\tpins:%s", unit.c_str());
  for (auto& macro : activity.macros) std::fprintf(out, "\tenabled:%s\taccesses:%s", macro.name.c_str(), macro.name.c_str());
  std::fprintf(out, "\n");
  for (size_t c = 0; c < cycles.size(); c++) {
    std::fprintf(out, "%zu\t%llu", c, (unsigned long long)cycles[c].time);
    for (auto pins : cycles[c].pins) std::fprintf(out, "\t%llu", (unsigned long long)pins);
    for (size_t m = 0; m < macro_count; m++) std::fprintf(out, "\t%d\t%d", cycles[c].enabled[m], cycles[c].accesses[m]);
    std::fprintf(out, "\n");
  }
  if (std::fclose(out) != 0) fail(std::string("cannot write ") + output);
  std::printf("scan: %zu cycles, %zu units, %zu macros, %zu signals\n", cycles.size(), unit_count, macro_count,
              activity.signals.size());
  return 0;
}

// Each window file holds the header, every value at the window's start, the
// changes from its start up to its end, and a last time stamp at its end.
int cut(const char* path, const char* list) {
  std::ifstream input(list);
  if (!input) fail(std::string("cannot read ") + list);
  std::vector<Window> windows;
  std::string row;
  while (std::getline(input, row)) {
    if (row.empty()) continue;
    std::istringstream fields(row);
    Window window;
    if (!(fields >> window.name >> window.start >> window.end >> window.path) || window.end <= window.start) {
      fail("bad window line: " + row);
    }
    windows.push_back(window);
  }
  if (windows.empty()) fail(std::string("no window in ") + list);

  Vcd vcd(path);
  Activity activity;
  activity.read_header(vcd, "clk_core");
  std::string_view header = vcd.header();
  Replay replay(vcd, activity);
  std::vector<std::string> codes(activity.signals.size());
  for (auto& [code, index] : activity.codes) codes[index] = code;
  uint64_t last_time = 0;
  bool started = false;

  auto open_window = [&](Window& window, uint64_t time) {
    window.file = std::fopen(window.path.c_str(), "w");
    if (!window.file) fail("cannot write " + window.path);
    std::fwrite(header.data(), 1, header.size(), window.file);
    std::fprintf(window.file, "#%llu\n$dumpvars\n", (unsigned long long)time);
    const auto& values = replay.values();
    for (size_t i = 0; i < values.size(); i++) {
      const std::string& value = values[i];
      if (value.empty()) fail("no value for code " + codes[i] + " at the start of " + window.name);
      if (activity.signals[i].width == 1) std::fprintf(window.file, "%s%s\n", value.c_str(), codes[i].c_str());
      else std::fprintf(window.file, "b%s %s\n", value.c_str(), codes[i].c_str());
    }
    std::fprintf(window.file, "$end\n");
  };
  auto close_window = [&](Window& window) {
    std::fprintf(window.file, "#%llu\n", (unsigned long long)window.end);
    if (std::fclose(window.file) != 0) fail("cannot write " + window.path);
    window.file = nullptr;
    window.done = true;
  };

  auto before = [&](uint64_t time) {
    for (Window& window : windows) {
      if (window.file && time >= window.end) close_window(window);
      if (!window.file && !window.done && time >= window.start) {
        // The values ahead of the first step are unknown, so no window starts there.
        if (!started) fail(window.name + " starts on the initial dump");
        if (time != window.start) fail(window.name + " does not start on a time step of the dump");
        open_window(window, time);
      }
    }
    started = true;
    last_time = time;
    replay.stop = std::all_of(windows.begin(), windows.end(), [](const Window& window) { return window.done; });
  };
  auto each = [&](int, int, std::string_view text) {
    for (Window& window : windows) {
      if (window.file) {
        std::fwrite(text.data(), 1, text.size(), window.file);
        std::fputc('\n', window.file);
      }
    }
  };
  auto after = [&](uint64_t, const std::vector<char>&) {};
  replay.run(before, after, each);
  for (Window& window : windows) {
    if (window.file) {
      if (last_time < window.end) fail(window.name + " ends after the dump");
      close_window(window);
    }
    if (!window.done) fail(window.name + " lies outside the dump");
  }
  std::printf("cut: %zu windows written\n", windows.size());
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc == 5 && std::string(argv[1]) == "scan") return scan(argv[2], argv[3], argv[4]);
  if (argc == 4 && std::string(argv[1]) == "cut") return cut(argv[2], argv[3]);
  std::fprintf(stderr, "usage: ir_windows_scan scan VCD CLOCK OUT.tsv | cut VCD WINDOWS.tsv\n");
  return 2;
}
