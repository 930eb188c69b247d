// ============================================================================
// snapshot.cpp
// Bring-up snapshot server that forks top-level cases
// ============================================================================
//
// Verilator refuses --savable together with --timing, so a snapshot is a
// live process rather than a file. It never returns from tb_snapshot_serve
// and forks one child per request, which returns with the bring-up state.

#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <pthread.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>
#include <sys/types.h>
#include <time.h>
#include <unistd.h>

extern "C" {
int         tb_snapshot_serve(const char* dir, double now_ns);
const char* tb_snapshot_folder(void);
double      tb_snapshot_limit_us(void);
double      tb_snapshot_drain_us(void);
}

static char   child_folder[4096] = ".";
static double child_limit_us     = 0.0;
static double child_drain_us     = 0.0;
static pid_t  client_pid         = 0;

static void write_file(const char* folder, const char* name, const char* text) {
    char path[4200], temporary[4300];
    snprintf(path, sizeof path, "%s/%s", folder, name);
    snprintf(temporary, sizeof temporary, "%s.tmp%d", path, (int)getpid());
    FILE* stream = fopen(temporary, "w");
    if (!stream) return;
    fputs(text, stream);
    fclose(stream);
    rename(temporary, path);
}

static int copy_file(const char* from_folder, const char* to_folder, const char* name) {
    char from[4200], to[4200], buffer[65536];
    snprintf(from, sizeof from, "%s/%s", from_folder, name);
    snprintf(to, sizeof to, "%s/%s", to_folder, name);
    int in = open(from, O_RDONLY);
    if (in < 0) return errno == ENOENT ? 0 : -1;
    int out = open(to, O_WRONLY | O_CREAT | O_TRUNC, 0644);
    if (out < 0) { close(in); return -1; }
    ssize_t count;
    int status = 0;
    while ((count = read(in, buffer, sizeof buffer)) > 0)
        if (write(out, buffer, (size_t)count) != count) { status = -1; break; }
    if (count < 0) status = -1;
    close(in);
    close(out);
    return status;
}

static int alive(pid_t pid) {
    return pid > 0 && (kill(pid, 0) == 0 || errno != ESRCH);
}

static void record_exit(void) {
    write_file(child_folder, "sim.exit", "exit\n");
}

// The child ends its run when the case that asked for it has gone, since it
// is not in that case's process group and a time limit there cannot reach it.
static void* watch_client(void* unused) {
    (void)unused;
    for (;;) {
        sleep(1);
        if (!alive(client_pid)) _exit(3);
    }
    return NULL;
}

static int start_child(const char* dir) {
    static const char* logs[] = {"sim.log", "marks.log", "spi.log", "mdio.log"};
    char name[64];
    for (unsigned i = 0; i < sizeof logs / sizeof logs[0]; i++)
        if (copy_file(dir, child_folder, logs[i]) != 0) return -1;
    for (int port = 0; port < 8; port++) {
        snprintf(name, sizeof name, "port%d.out", port);
        if (copy_file(dir, child_folder, name) != 0) return -1;
        snprintf(name, sizeof name, "port%d.sent", port);
        if (copy_file(dir, child_folder, name) != 0) return -1;
    }
    char path[4200];
    snprintf(path, sizeof path, "%s/sim.log", child_folder);
    int log = open(path, O_WRONLY | O_APPEND);
    if (log < 0) return -1;
    dup2(log, 1);
    dup2(log, 2);
    close(log);
    char text[64];
    snprintf(text, sizeof text, "%d\n", (int)getpid());
    write_file(child_folder, "sim.pid", text);
    atexit(record_exit);
    pthread_t thread;
    if (pthread_create(&thread, NULL, watch_client, NULL) != 0) return -1;
    pthread_detach(thread);
    return 0;
}

static void note(FILE* log, const char* text) {
    time_t now = time(NULL);
    char stamp[32];
    strftime(stamp, sizeof stamp, "%Y-%m-%d %H:%M:%S", gmtime(&now));
    fprintf(log, "%s %s\n", stamp, text);
    fflush(log);
}

// Returns 1 in a child that runs a case, and never returns in the server.
int tb_snapshot_serve(const char* dir, double now_ns) {
    char path[4200], text[4400], line[8192];
    fflush(NULL);
    snprintf(path, sizeof path, "%s/serve.log", dir);
    FILE* log = fopen(path, "a");
    if (!log) log = stderr;
    snprintf(path, sizeof path, "%s/requests", dir);
    int requests = open(path, O_RDWR | O_NONBLOCK);
    if (requests < 0) {
        fprintf(stderr, "%%Error: snapshot: cannot open %s: %s\n", path, strerror(errno));
        fflush(NULL);
        _exit(2);
    }
    const char* owner_text = getenv("HCFW_SNAPSHOT_OWNER");
    const char* idle_text  = getenv("HCFW_SNAPSHOT_IDLE");
    pid_t owner = owner_text ? (pid_t)atoi(owner_text) : getppid();
    double idle = idle_text ? atof(idle_text) : 7200.0;
    signal(SIGCHLD, SIG_IGN);       // children are reaped by the system

    snprintf(text, sizeof text, "pid %d\ntime_ns %.3f\n", (int)getpid(), now_ns);
    write_file(dir, "ready", text);
    snprintf(text, sizeof text, "ready at %.3f ns, pid %d, owner %d", now_ns, (int)getpid(),
             (int)owner);
    note(log, text);

    size_t used = 0;
    time_t last = time(NULL);
    for (;;) {
        struct pollfd wait_for = {requests, POLLIN, 0};
        int ready = poll(&wait_for, 1, 1000);
        if (ready <= 0) {
            if (!alive(owner)) { note(log, "owner gone, stopping"); _exit(0); }
            if (difftime(time(NULL), last) > idle) { note(log, "idle, stopping"); _exit(0); }
            continue;
        }
        ssize_t count = read(requests, line + used, sizeof line - 1 - used);
        if (count <= 0) continue;
        used += (size_t)count;
        line[used] = '\0';
        char* end;
        while ((end = strchr(line, '\n')) != NULL) {
            *end = '\0';
            char folder[4096];
            double limit_us, drain_us;
            int pid;
            last = time(NULL);
            // RUN <case folder> <limit_us> <drain_us> <client pid>, or QUIT
            if (strcmp(line, "QUIT") == 0) {
                note(log, "quit");
                _exit(0);
            } else if (sscanf(line, "RUN %4095s %lf %lf %d", folder, &limit_us, &drain_us,
                              &pid) == 4) {
                fflush(NULL);
                pid_t child = fork();
                if (child == 0) {
                    close(requests);
                    signal(SIGCHLD, SIG_DFL);
                    snprintf(child_folder, sizeof child_folder, "%s", folder);
                    child_limit_us = limit_us;
                    child_drain_us = drain_us;
                    client_pid     = (pid_t)pid;
                    if (start_child(dir) != 0) {
                        write_file(child_folder, "sim.exit", "error: cannot set up the case\n");
                        _exit(2);
                    }
                    return 1;
                }
                snprintf(text, sizeof text, "run %s for %d: child %d", folder, pid, (int)child);
                note(log, text);
            } else {
                snprintf(text, sizeof text, "unknown request: %.200s", line);
                note(log, text);
            }
            used -= (size_t)(end + 1 - line);
            memmove(line, end + 1, used + 1);
        }
        if (used >= sizeof line - 1) used = 0;
    }
}

const char* tb_snapshot_folder(void) { return child_folder; }
double tb_snapshot_limit_us(void) { return child_limit_us; }
double tb_snapshot_drain_us(void) { return child_drain_us; }
