// Activity windows of a testbench run

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include POWER_MODEL_HEADER

namespace {

struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

// Read +NAME_window=START_NS:END_NS and turn it into simulator ticks
bool read_window(VerilatedContext* context, const std::string& name, Window& window) {
    const std::string option = "+" + name + "_window=";
    const std::string match = context->commandArgsPlusMatch(option.c_str() + 1);
    if (match.empty()) return false;
    double start_ns = 0.0;
    double end_ns = 0.0;
    if (std::sscanf(match.c_str() + option.size(), "%lf:%lf", &start_ns, &end_ns) != 2 || end_ns <= start_ns) {
        std::fprintf(stderr, "power_windows: cannot read %s\n", match.c_str());
        std::exit(2);
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    window = {name, static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns)),
              static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns))};
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<POWER_MODEL>(context.get());

    std::vector<Window> windows;
    for (const char* name : {"busy", "idle"}) {
        Window window;
        if (read_window(context.get(), name, window)) windows.push_back(window);
    }
    const std::string prefix_option = "+saif_prefix=";
    std::string prefix = context->commandArgsPlusMatch(prefix_option.c_str() + 1);
    prefix = prefix.empty() ? "activity" : prefix.substr(prefix_option.size());

    std::unique_ptr<VerilatedSaifC> saif;
    auto open_file = [&](const std::string& path) {
        saif = std::make_unique<VerilatedSaifC>();
        top->trace(saif.get(), 99);
        saif->open(path.c_str());
    };

    size_t next = 0;
    bool dumping = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // Open a window at its first time slot
        // The SAIF writer counts every bit that is high when the file opens as one toggle and
        // gives the duration from time zero, so a file of the start values alone is written
        // first and subtracted later.
        if (!dumping && next < windows.size() && now >= windows[next].start) {
            const std::string base = prefix + "_" + windows[next].name;
            open_file(base + "_start.saif");
            saif->dump(now);
            saif->close();
            open_file(base + ".saif");
            saif->dump(now);
            dumping = true;
            std::printf("power_windows: %s window opened at %llu\n", windows[next].name.c_str(),
                        static_cast<unsigned long long>(now));
        } else if (dumping) {
            saif->dump(now);
            if (now >= windows[next].end) {
                saif->close();
                dumping = false;
                std::printf("power_windows: %s window closed at %llu\n", windows[next].name.c_str(),
                            static_cast<unsigned long long>(now));
                next++;
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (dumping) saif->close();
    top->final();

    if (next != windows.size()) {
        std::printf("power_windows: FAIL, %zu of %zu windows completed\n", next, windows.size());
        return 1;
    }
    return 0;
}
