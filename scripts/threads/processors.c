/* Processor count for the layout stages' OpenROAD sessions, loaded with LD_PRELOAD by mk/flow.mk.
 *
 * The clock tree stage gives another database on a machine that reports another count of processors,
 * with the same thread count and the same processor list (taskset), so each session is shown the count
 * in FLOW_PROCESSORS wherever it asks glibc: get_nprocs, get_nprocs_conf and sysconf's
 * _SC_NPROCESSORS_ONLN and _SC_NPROCESSORS_CONF. Every other sysconf name goes to glibc. */
#define _GNU_SOURCE
#include <dlfcn.h>
#include <stdlib.h>
#include <unistd.h>

static int processors(void)
{
    const char *text = getenv("FLOW_PROCESSORS");
    int count = text ? atoi(text) : 0;
    if (count < 1)
        abort(); /* a session without the count must not run on the machine's own */
    return count;
}

int get_nprocs(void) { return processors(); }

int get_nprocs_conf(void) { return processors(); }

long sysconf(int name)
{
    static long (*glibc_sysconf)(int);
    if (name == _SC_NPROCESSORS_ONLN || name == _SC_NPROCESSORS_CONF)
        return processors();
    if (!glibc_sysconf)
        glibc_sysconf = (long (*)(int))dlsym(RTLD_NEXT, "sysconf");
    return glibc_sysconf(name);
}
