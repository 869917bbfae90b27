// ---------------------------------------------------------------------------
// power_main.cpp  Bench driver writing SAIF activity by window
// ---------------------------------------------------------------------------
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vgrignan_tb.h"
#include "Vgrignan_tb___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name, const std::string& fallback) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? fallback : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vgrignan_tb>(context.get());

    // +power_window=bench follows the bench's own steady window (window_open);
    // +power_window=tiles cuts the whole run into tiles of +tile_ps
    const std::string mode = plusarg(*context, "power_window", "tiles");
    const std::string prefix = plusarg(*context, "saif_prefix", "activity");
    const uint64_t tile = std::strtoull(plusarg(*context, "tile_ps", "2275328").c_str(), nullptr, 10);
    if (mode != "bench" && mode != "tiles") {
        std::fprintf(stderr, "power_main: +power_window must be bench or tiles\n");
        return 2;
    }

    // Verilator's SAIF writer cannot be opened twice, so every window gets
    // its own writer. A writer counts one extra toggle on each bit that is
    // high when it opens.
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t opened = 0;
    int index = 0;
    FILE* list = std::fopen((prefix + ".windows").c_str(), "w");
    if (!list) {
        std::fprintf(stderr, "power_main: cannot write %s.windows\n", prefix.c_str());
        return 2;
    }
    auto open = [&](uint64_t now) {
        saif = std::make_unique<VerilatedSaifC>();
        bench->trace(saif.get(), 99);
        saif->open((prefix + "_" + std::to_string(index) + ".saif").c_str());
        opened = now;
    };
    auto close = [&](uint64_t now) {
        saif->dump(now);
        saif->close();
        saif.reset();
        std::fprintf(list, "%d %llu %llu\n", index, static_cast<unsigned long long>(opened),
                     static_cast<unsigned long long>(now));
        index++;
    };

    if (mode == "tiles") open(0);
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (mode == "bench") {
            const bool inside = bench->rootp->grignan_tb__DOT__window_open;
            if (saif && !inside) close(now);
            if (!saif && inside) open(now);
        }
        if (saif) saif->dump(now);
        if (!bench->eventsPending()) break;

        // A tile ends on its boundary, with the values of the last slot before it
        const uint64_t next = bench->nextTimeSlot();
        while (mode == "tiles" && next >= opened + tile) {
            const uint64_t boundary = opened + tile;
            close(boundary);
            open(boundary);
            saif->dump(boundary);
        }
        context->time(next);
    }
    if (saif) close(context->time());
    bench->final();
    std::fclose(list);
    return context->gotFinish() ? 0 : 1;
}
