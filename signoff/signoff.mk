# sign-off run and the project's own checks
